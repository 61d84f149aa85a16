// Common phase error terms of the pilot pass, summed per carrier and panel.
module slice_chest_cpe #(
    parameter int NQ = 2                        // estimation lanes
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                sym_start,
    input  logic                valid,          // pilot-pass transfer
    input  logic                add,            // its lanes carry the ports of an owner's panel
    input  logic                carrier,
    input  logic                panel,
    input  logic                pass_end,       // last transfer of the pilot pass
    input  logic [NQ-1:0][27:0] h,
    input  logic [NQ-1:0][27:0] h1,             // zero where not counted valid
    output logic [NQ-1:0][31:0] terms,          // each lane's term, Q in 31:16, three cycles after h
    output logic                sums_done,
    output logic [3:0][47:0]    sums            // index 2*carrier + panel, I in 23:0
);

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

    // Each 14x14 product is split at bits 10 and 5 of the history value, so
    // that a stage holds 14x5 products and the next one adds them up.
    typedef struct packed {
        logic signed [17:0] top;
        logic signed [18:0] middle;
        logic signed [18:0] bottom;
    } split_product_t;

    function automatic split_product_t multiply(input logic signed [13:0] a, input logic [13:0] b);
        split_product_t result;
        result.top = a * $signed(b[13:10]);
        result.middle = a * $signed({1'b0, b[9:5]});
        result.bottom = a * $signed({1'b0, b[4:0]});
        return result;
    endfunction

    // Real and imaginary parts are first added part by part, so that the next
    // stage joins three words.
    typedef struct packed {
        logic signed [18:0] top;
        logic signed [19:0] middle;
        logic signed [19:0] bottom;
    } split_sum_t;

    function automatic split_sum_t add_parts(input split_product_t a, input split_product_t b,
                                             input logic subtract);
        split_sum_t result;
        if (subtract) begin
            result.top = 19'(a.top) - 19'(b.top);
            result.middle = 20'(a.middle) - 20'(b.middle);
            result.bottom = 20'(a.bottom) - 20'(b.bottom);
        end else begin
            result.top = 19'(a.top) + 19'(b.top);
            result.middle = 20'(a.middle) + 20'(b.middle);
            result.bottom = 20'(a.bottom) + 20'(b.bottom);
        end
        return result;
    endfunction

    function automatic logic [31:0] join_parts(input split_sum_t s, input logic [31:0] constant);
        return sum4(32'(s.top) << 10, 32'(s.middle) << 5, 32'(s.bottom), constant, 1'b0);
    endfunction

    // STAGE 1: PARTIAL PRODUCTS
    split_product_t [NQ-1:0] ii;                 // hI*H1I
    split_product_t [NQ-1:0] qq;                 // hQ*H1Q
    split_product_t [NQ-1:0] qi;                 // hQ*H1I
    split_product_t [NQ-1:0] iq;                 // hI*H1Q
    logic                    add_a;
    logic                    carrier_a;
    logic                    panel_a;
    logic                    end_a;

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            ii[e] <= multiply(h[e][13:0], h1[e][13:0]);
            qq[e] <= multiply(h[e][27:14], h1[e][27:14]);
            qi[e] <= multiply(h[e][27:14], h1[e][13:0]);
            iq[e] <= multiply(h[e][13:0], h1[e][27:14]);
        end
        carrier_a <= carrier;
        panel_a   <= panel;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_a <= 1'b0;
            end_a <= 1'b0;
        end else begin
            add_a <= valid && add;
            end_a <= valid && pass_end;
        end
    end

    // STAGE 2: SUMS BY WEIGHT
    split_sum_t [NQ-1:0] pair_i_w;
    split_sum_t [NQ-1:0] pair_q_w;
    logic                add_w;
    logic                carrier_w;
    logic                panel_w;
    logic                end_w;

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            pair_i_w[e] <= add_parts(ii[e], qq[e], 1'b0);
            pair_q_w[e] <= add_parts(qi[e], iq[e], 1'b1);
        end
        carrier_w <= carrier_a;
        panel_w   <= panel_a;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_w <= 1'b0;
            end_w <= 1'b0;
        end else begin
            add_w <= add_a;
            end_w <= end_a;
        end
    end

    // STAGE 3: TERMS
    logic signed [15:0]         term_i [NQ];
    logic signed [15:0]         term_q [NQ];
    logic                       add_b;
    logic                       carrier_b;
    logic                       panel_b;
    logic                       end_b;

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            logic signed [28:0] sum_i;
            logic signed [28:0] sum_q;
            sum_i = 29'(join_parts(pair_i_w[e], 32'd0));
            sum_q = 29'(join_parts(pair_q_w[e], 32'd0));
            term_i[e] <= 16'(sum_i >>> 13);
            term_q[e] <= 16'(sum_q >>> 13);
        end
        carrier_b <= carrier_w;
        panel_b   <= panel_w;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_b <= 1'b0;
            end_b <= 1'b0;
        end else begin
            add_b <= add_w;
            end_b <= end_w;
        end
    end

    for (genvar e = 0; e < NQ; e++) begin : g_terms
        assign terms[e] = {term_q[e], term_i[e]};
    end

    // STAGE 4: PAIR SUMS
    // The lanes' terms are added and the sum is decoded to one-hot a stage
    // ahead of the accumulators.
    logic signed [23:0] pair_i;
    logic signed [23:0] pair_q;
    logic [3:0]         select_c;
    logic               end_c;

    always_ff @(posedge clk) begin
        logic signed [23:0] add_i;
        logic signed [23:0] add_q;
        add_i = '0;
        add_q = '0;
        for (int e = 0; e < NQ; e++) begin
            add_i = 24'(prefix_add(32'(add_i), 32'(term_i[e]), 1'b0));
            add_q = 24'(prefix_add(32'(add_q), 32'(term_q[e]), 1'b0));
        end
        pair_i <= add_i;
        pair_q <= add_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_c <= '0;
            end_c    <= 1'b0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                select_c[i] <= add_b && {carrier_b, panel_b} == 2'(i);
            end
            end_c <= end_b;
        end
    end

    // STAGE 5: SUMS
    // A carrier has at most 198 pilots and two ports per panel, each term below
    // 2^14 in size, so the sums stay inside 24 bits and sat24 never acts.
    logic signed [23:0] sum_i [4];
    logic signed [23:0] sum_q [4];

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (!rst_n || sym_start) begin
                sum_i[i] <= '0;
                sum_q[i] <= '0;
            end else if (select_c[i]) begin
                sum_i[i] <= 24'(prefix_add(32'(sum_i[i]), 32'(pair_i), 1'b0));
                sum_q[i] <= 24'(prefix_add(32'(sum_q[i]), 32'(pair_q), 1'b0));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sums_done <= 1'b0;
        end else begin
            sums_done <= end_c;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_sums
        assign sums[i] = {sum_q[i], sum_i[i]};
    end

endmodule
