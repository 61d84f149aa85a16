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
    output logic                sums_done,
    output logic [3:0][47:0]    sums            // index 2*carrier + panel, I in 23:0
);

    // Each 14x14 product is split at bits 10 and 5 of the history value, so
    // that a stage holds 14x5 products and the next one adds them up.
    typedef struct packed {
        logic signed [17:0] top;
        logic signed [18:0] middle;
        logic signed [18:0] bottom;
    } split_product_t;

    function automatic split_product_t multiply(input logic signed [13:0] a, input logic [13:0] b);
        logic signed [3:0] b_top;
        logic signed [5:0] b_middle;
        logic signed [5:0] b_bottom;
        split_product_t    result;
        b_top = b[13:10];
        b_middle = {1'b0, b[9:5]};
        b_bottom = {1'b0, b[4:0]};
        result.top = a * b_top;
        result.middle = a * b_middle;
        result.bottom = a * b_bottom;
        return result;
    endfunction

    function automatic logic signed [28:0] join_product(input split_product_t p);
        logic signed [28:0] top;
        logic signed [28:0] middle;
        logic signed [28:0] bottom;
        top = 29'(p.top);
        middle = 29'(p.middle);
        bottom = 29'(p.bottom);
        return (top <<< 10) + (middle <<< 5) + bottom;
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

    // STAGE 2: TERMS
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
            sum_i = join_product(ii[e]) + join_product(qq[e]);
            sum_q = join_product(qi[e]) - join_product(iq[e]);
            term_i[e] <= 16'(sum_i >>> 13);
            term_q[e] <= 16'(sum_q >>> 13);
        end
        carrier_b <= carrier_a;
        panel_b   <= panel_a;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_b <= 1'b0;
            end_b <= 1'b0;
        end else begin
            add_b <= add_a;
            end_b <= end_a;
        end
    end

    // STAGE 3: PAIR SUMS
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
            add_i = add_i + 24'(term_i[e]);
            add_q = add_q + 24'(term_q[e]);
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

    // STAGE 4: SUMS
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
                sum_i[i] <= sum_i[i] + pair_i;
                sum_q[i] <= sum_q[i] + pair_q;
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
