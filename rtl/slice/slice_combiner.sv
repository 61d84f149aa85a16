// Port combining, QPSK LLRs and REG packing onto the slice's LLR port.
module slice_combiner
  import pdcch_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // FULL PASS FROM THE CHEST
    input  logic                   ch_valid,
    input  logic [1:0]             ch_slot,
    // Tracking and position fields of the context are not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  re_ctx_t                ch_ctx,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [LANES-1:0][25:0] ch_d,
    input  logic [LANES-1:0][27:0] ch_h,
    input  logic [4:0]             llr_shift,

    // LLR PORT
    output logic                   llr_valid,
    output logic [127:0]           llr_data,
    output logic [15:0]            llr_keep,
    output logic                   llr_last,
    output logic [15:0]            llr_user,
    output logic                   llr_sent,
    output logic                   llr_done
);

    // Two multiplying lanes take the owner panel's ports, or one takes them in turn at one lane.
    localparam int NQ = (LANES >= 2) ? 2 : 1;
    localparam logic [1:0] LAST_SLOT = 2'(SLOTS - 1);

    function automatic int lane_of(input int e, input logic panel);
        return (LANES == 4) ? 2 * int'(panel) + e : e;
    endfunction

    function automatic logic serves(input logic panel, input logic [1:0] slot);
        if (LANES == 4) begin
            return 1'b1;
        end
        return (LANES == 2) ? slot[0] == panel : slot[1] == panel;
    endfunction

    // Each 13x14 product is split at bits 10 and 5 of the estimate, so that a
    // stage holds 13x5 products and the next one adds them up.
    typedef struct packed {
        logic signed [16:0] top;
        logic signed [17:0] middle;
        logic signed [17:0] bottom;
    } split_product_t;

    function automatic split_product_t multiply(input logic signed [12:0] d, input logic [13:0] h);
        logic signed [3:0] h_top;
        logic signed [5:0] h_middle;
        logic signed [5:0] h_bottom;
        split_product_t    result;
        h_top = h[13:10];
        h_middle = {1'b0, h[9:5]};
        h_bottom = {1'b0, h[4:0]};
        result.top = d * h_top;
        result.middle = d * h_middle;
        result.bottom = d * h_bottom;
        return result;
    endfunction

    function automatic logic signed [27:0] join_product(input split_product_t p);
        logic signed [27:0] top;
        logic signed [27:0] middle;
        logic signed [27:0] bottom;
        top = 28'(p.top);
        middle = 28'(p.middle);
        bottom = 28'(p.bottom);
        return (top <<< 10) + (middle <<< 5) + bottom;
    endfunction

    // Data RE index within the REG: sc 0, 2, 3, 4, 6, 7, 8, 10, 11 give 0 to 8.
    function automatic logic [3:0] data_index(input logic [3:0] sc);
        case (sc)
            4'd0:    return 4'd0;
            4'd2:    return 4'd1;
            4'd3:    return 4'd2;
            4'd4:    return 4'd3;
            4'd6:    return 4'd4;
            4'd7:    return 4'd5;
            4'd8:    return 4'd6;
            4'd10:   return 4'd7;
            default: return 4'd8;
        endcase
    endfunction

    // sat8(rnd(z, S)) as a shift of 2z by S, then one rounding step
    function automatic logic [7:0] llr(input logic signed [28:0] z, input logic [4:0] shift);
        logic signed [29:0] scaled;
        logic signed [9:0]  narrow;
        logic signed [10:0] rounded;
        scaled = (30'(z) <<< 1) >>> shift;
        if (scaled > 30'sd511) begin
            narrow = 10'sd511;
        end else if (scaled < -30'sd512) begin
            narrow = -10'sd512;
        end else begin
            narrow = 10'(scaled);
        end
        rounded = (11'(narrow) + 11'sd1) >>> 1;
        if (rounded > 11'sd127) begin
            return 8'h7F;
        end
        if (rounded < -11'sd128) begin
            return 8'h80;
        end
        return rounded[7:0];
    endfunction

    // STAGE 1: PARTIAL PRODUCTS
    split_product_t [NQ-1:0] ii;                 // dI*hI
    split_product_t [NQ-1:0] qq;                 // dQ*hQ
    split_product_t [NQ-1:0] qi;                 // dQ*hI
    split_product_t [NQ-1:0] iq;                 // dI*hQ
    logic                    serving_1;
    logic                    valid_1;
    logic                    data_1;
    logic [1:0]              slot_1;
    logic [3:0]              sc_1;
    logic [7:0]              reg_1;
    logic [1:0]              coreset_1;
    logic                    carrier_1;
    logic                    last_reg_1;
    logic                    pass_last_1;
    logic                    data_0;
    logic                    serving_0;

    assign data_0 = ch_ctx.owned && !ch_ctx.pilot;
    assign serving_0 = serves(ch_ctx.panel, ch_slot);

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            logic [25:0] d;
            logic [27:0] h;
            d = ch_d[lane_of(e, ch_ctx.panel)];
            h = ch_h[lane_of(e, ch_ctx.panel)];
            ii[e] <= multiply(d[12:0], h[13:0]);
            qq[e] <= multiply(d[25:13], h[27:14]);
            qi[e] <= multiply(d[25:13], h[13:0]);
            iq[e] <= multiply(d[12:0], h[27:14]);
        end
        serving_1   <= serving_0;
        slot_1      <= ch_slot;
        sc_1        <= ch_ctx.sc;
        reg_1       <= ch_ctx.reg_index;
        coreset_1   <= ch_ctx.coreset;
        carrier_1   <= ch_ctx.carrier;
        last_reg_1  <= ch_ctx.last_reg;
        pass_last_1 <= ch_ctx.pass_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            data_1  <= 1'b0;
        end else begin
            valid_1 <= ch_valid;
            data_1  <= ch_valid && data_0;
        end
    end

    // STAGE 2: PRODUCTS PER PORT
    logic signed [27:0] z_i_2 [NQ];
    logic signed [27:0] z_q_2 [NQ];
    logic               valid_2;
    logic               data_2;
    logic [1:0]         slot_2;
    logic [3:0]         sc_2;
    logic [7:0]         reg_2;
    logic [1:0]         coreset_2;
    logic               carrier_2;
    logic               last_reg_2;
    logic               pass_last_2;

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            if (serving_1) begin
                z_i_2[e] <= join_product(ii[e]) + join_product(qq[e]);
                z_q_2[e] <= join_product(qi[e]) - join_product(iq[e]);
            end else begin
                z_i_2[e] <= '0;
                z_q_2[e] <= '0;
            end
        end
        slot_2      <= slot_1;
        sc_2        <= sc_1;
        reg_2       <= reg_1;
        coreset_2   <= coreset_1;
        carrier_2   <= carrier_1;
        last_reg_2  <= last_reg_1;
        pass_last_2 <= pass_last_1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            data_2  <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            data_2  <= data_1;
        end
    end

    // STAGE 3: SUM OVER THE PANEL'S PORTS
    // With fewer than four lanes the ports arrive in consecutive slots of one beat.
    logic signed [28:0] z_i_3;
    logic signed [28:0] z_q_3;
    logic               data_3;
    logic               complete_3;
    logic [3:0]         sc_3;
    logic [7:0]         reg_3;
    logic [1:0]         coreset_3;
    logic               carrier_3;
    logic               last_reg_3;
    logic               pass_last_3;

    always_ff @(posedge clk) begin
        if (valid_2) begin
            logic signed [28:0] sum_i;
            logic signed [28:0] sum_q;
            sum_i = (slot_2 == 2'd0) ? '0 : z_i_3;
            sum_q = (slot_2 == 2'd0) ? '0 : z_q_3;
            for (int e = 0; e < NQ; e++) begin
                sum_i = sum_i + 29'(z_i_2[e]);
                sum_q = sum_q + 29'(z_q_2[e]);
            end
            z_i_3 <= sum_i;
            z_q_3 <= sum_q;
        end
        sc_3        <= sc_2;
        reg_3       <= reg_2;
        coreset_3   <= coreset_2;
        carrier_3   <= carrier_2;
        last_reg_3  <= last_reg_2;
        pass_last_3 <= pass_last_2;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_3     <= 1'b0;
            complete_3 <= 1'b0;
        end else begin
            data_3     <= data_2;
            complete_3 <= valid_2 && slot_2 == LAST_SLOT;
        end
    end

    // STAGE 4: LLRS INTO THE PORT REGISTERS
    // The data register is filled in place, one RE at a time, and shown on the
    // port when the eighth RE of a REG completes its first beat.
    logic       emit;
    logic [3:0] index;
    logic [7:0] llr_0;
    logic [7:0] llr_1;

    assign emit = complete_3 && data_3;
    assign index = data_index(sc_3);
    assign llr_0 = llr(z_i_3, llr_shift);
    assign llr_1 = llr(z_q_3, llr_shift);

    for (genvar i = 0; i < 8; i++) begin : g_pair
        logic        pair_clk;
        logic [15:0] pair;

        // Pair 0 also takes RE 8, and the second beat clears the rest.
        clock_gate u_pair_gate (
            .clk         (clk),
            .enable      (!rst_n || (emit && (index == 4'(i) || index == 4'd8))),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            if (!rst_n) begin
                pair <= '0;
            end else if (index == 4'd8 && i != 0) begin
                pair <= '0;
            end else begin
                pair <= {llr_1, llr_0};
            end
        end

        assign llr_data[16 * i +: 16] = pair;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
            llr_sent  <= 1'b0;
            llr_done  <= 1'b0;
            llr_keep  <= '0;
            llr_last  <= 1'b0;
            llr_user  <= '0;
        end else begin
            llr_valid <= emit && index >= 4'd7;
            llr_sent  <= emit && index >= 4'd7;
            llr_done  <= complete_3 && pass_last_3;
            if (emit && index >= 4'd7) begin
                llr_keep <= (index == 4'd8) ? 16'h0003 : 16'hFFFF;
                llr_last <= index == 4'd8 && last_reg_3;
                llr_user <= {2'b00, index == 4'd8, reg_3, coreset_3, 2'b00, carrier_3};
            end
        end
    end

endmodule
