// Doppler-weighted time filter of the smoothed pilots and the short store of its results.
module slice_chest_filter #(
    parameter int NQ = 2                        // estimation lanes
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                sym_start,

    // SMOOTHED PILOTS WITH THEIR HISTORY
    input  logic                smoothed,
    input  logic [NQ-1:0]       port,           // first or second port of the panel
    input  logic [3:0][2:0][4:0] weight,        // w0, w1 and w2 divided by 4, per lane and component
    input  logic [NQ-1:0][27:0] hs,
    input  logic [NQ-1:0][27:0] h1,
    input  logic [NQ-1:0][27:0] h2,

    // FILTERED PILOTS AROUND THE OUTPUT POSITION
    input  logic [3:0]          read_select,    // one-hot store entry of the next pilot at the output
    output logic [1:0][27:0]    ht_before,      // per port, the pilot before it
    output logic [1:0][27:0]    ht_after        // per port, that pilot
);

    typedef logic signed [13:0] value_t;
    typedef logic signed [19:0] product_t;

    // FAST SUMS
    // Wide sums go through carry-save steps and a prefix adder written out here,
    // because synthesis builds ripple carries for them that miss the period once
    // placed. Operands are sign-extended to 32 bits and the result is truncated.
    function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b,
                                               input logic carry_in);
        logic [31:0] propagate;
        logic [31:0] group_generate;
        logic [31:0] group_propagate;
        logic [4:0]  j;
        propagate = a ^ b;
        group_generate = a & b;
        group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
        group_propagate = propagate;
        for (int level = 0; level < 5; level++) begin
            for (int i = 0; i < 32; i++) begin
                if (((i >> level) & 1) == 1) begin
                    j = 5'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
                    group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
                    group_propagate[i] = group_propagate[i] & group_propagate[j];
                end
            end
        end
        return propagate ^ {group_generate[30:0], carry_in};
    endfunction

    // three operands to a sum and a carry word
    function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b,
                                                  input logic [31:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    function automatic logic [31:0] sum4(input logic [31:0] a, input logic [31:0] b,
                                         input logic [31:0] c, input logic [31:0] d,
                                         input logic carry_in);
        logic [1:0][31:0] first;
        logic [1:0][31:0] second;
        first = compress(a, b, c);
        second = compress(first[0], first[1], d);
        return prefix_add(second[0], second[1], carry_in);
    endfunction

    // Every table weight is a multiple of 4, so the weights are held divided by 4
    // and the rounding shift is 4 instead of 6, with the same result.
    function automatic product_t weigh(input logic [4:0] w, input value_t x);
        logic signed [5:0] w_signed;
        w_signed = {1'b0, w};
        return w_signed * x;
    endfunction

    // PRODUCTS
    product_t [NQ-1:0][2:0] product_i;
    product_t [NQ-1:0][2:0] product_q;
    logic     [NQ-1:0]      port_3;
    logic                   smoothed_3;

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            product_i[e][0] <= weigh(weight[2 * e][0], hs[e][13:0]);
            product_i[e][1] <= weigh(weight[2 * e][1], h1[e][13:0]);
            product_i[e][2] <= weigh(weight[2 * e][2], h2[e][13:0]);
            product_q[e][0] <= weigh(weight[2 * e + 1][0], hs[e][27:14]);
            product_q[e][1] <= weigh(weight[2 * e + 1][1], h1[e][27:14]);
            product_q[e][2] <= weigh(weight[2 * e + 1][2], h2[e][27:14]);
        end
        port_3 <= port;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            smoothed_3 <= 1'b0;
        end else begin
            smoothed_3 <= smoothed;
        end
    end

    // FILTERED VALUES
    // The weights of a row add up to 64, so the result stays in 14 bits and sat14 never acts.
    logic [NQ-1:0][27:0] ht;

    always_comb begin
        for (int e = 0; e < NQ; e++) begin
            logic signed [21:0] sum_i;
            logic signed [21:0] sum_q;
            sum_i = 22'(sum4(32'(product_i[e][0]), 32'(product_i[e][1]), 32'(product_i[e][2]), 32'd8, 1'b0));
            sum_q = 22'(sum4(32'(product_q[e][0]), 32'(product_q[e][1]), 32'(product_q[e][2]), 32'd8, 1'b0));
            ht[e] = {14'(sum_q >>> 4), 14'(sum_i >>> 4)};
        end
    end

    // STORE OF FOUR PILOTS PER PORT
    logic [1:0] write_index;

    always_ff @(posedge clk) begin
        if (!rst_n || sym_start) begin
            write_index <= 2'd0;
        end else if (smoothed_3 && (NQ == 2 || port_3[0])) begin
            write_index <= write_index + 2'd1;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_port
        localparam int LANE = (NQ == 2) ? p : 0;

        logic [3:0][27:0] entry;

        for (genvar i = 0; i < 4; i++) begin : g_entry
            logic        load;
            logic        entry_clk;
            logic [27:0] value;

            assign load = smoothed_3 && port_3[LANE] == 1'(p) && write_index == 2'(i);

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                value <= ht[LANE];
            end

            assign entry[i] = value;
        end

        always_comb begin
            ht_before[p] = '0;
            ht_after[p] = '0;
            for (int i = 0; i < 4; i++) begin
                ht_before[p] = ht_before[p] | (entry[i] & {28{read_select[(i + 1) % 4]}});
                ht_after[p] = ht_after[p] | (entry[i] & {28{read_select[i]}});
            end
        end
    end

endmodule
