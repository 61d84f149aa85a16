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

    // Each 13x14 product is split at bits 10 and 5 of the estimate, so that a
    // stage holds 13x5 products and the next one adds them up.
    typedef struct packed {
        logic signed [16:0] top;
        logic signed [17:0] middle;
        logic signed [17:0] bottom;
    } split_product_t;

    function automatic split_product_t multiply(input logic signed [12:0] d, input logic [13:0] h);
        split_product_t result;
        result.top = d * $signed(h[13:10]);
        result.middle = d * $signed({1'b0, h[9:5]});
        result.bottom = d * $signed({1'b0, h[4:0]});
        return result;
    endfunction

    // Real and imaginary parts are first added part by part, so that the next
    // stage joins three words.
    typedef struct packed {
        logic signed [17:0] top;
        logic signed [18:0] middle;
        logic signed [18:0] bottom;
    } split_sum_t;

    function automatic split_sum_t add_parts(input split_product_t a, input split_product_t b,
                                             input logic subtract);
        split_sum_t result;
        if (subtract) begin
            result.top = 18'(a.top) - 18'(b.top);
            result.middle = 19'(a.middle) - 19'(b.middle);
            result.bottom = 19'(a.bottom) - 19'(b.bottom);
        end else begin
            result.top = 18'(a.top) + 18'(b.top);
            result.middle = 19'(a.middle) + 19'(b.middle);
            result.bottom = 19'(a.bottom) + 19'(b.bottom);
        end
        return result;
    endfunction

    function automatic logic [31:0] join_parts(input split_sum_t s, input logic [31:0] constant);
        return sum4(32'(s.top) << 10, 32'(s.middle) << 5, 32'(s.bottom), constant, 1'b0);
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

    // sat8(rnd(z, S)) as a shift of 2z by S and a clamp to 10 bits, then one
    // rounding step in the next stage
    function automatic logic [9:0] scale(input logic signed [28:0] z, input logic [4:0] shift);
        logic signed [29:0] scaled;
        scaled = (30'(z) <<< 1) >>> shift;
        if (scaled > 30'sd511) begin
            return 10'sd511;
        end
        if (scaled < -30'sd512) begin
            return -10'sd512;
        end
        return 10'(scaled);
    endfunction

    function automatic logic [7:0] llr(input logic signed [9:0] narrow);
        logic signed [10:0] rounded;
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

    // STAGE 2: SUMS BY WEIGHT
    split_sum_t [NQ-1:0] pair_i;
    split_sum_t [NQ-1:0] pair_q;
    logic                serving_p;
    logic                valid_p;
    logic                data_p;
    logic [1:0]          slot_p;
    logic [3:0]          sc_p;
    logic [7:0]          reg_p;
    logic [1:0]          coreset_p;
    logic                carrier_p;
    logic                last_reg_p;
    logic                pass_last_p;

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            pair_i[e] <= add_parts(ii[e], qq[e], 1'b0);
            pair_q[e] <= add_parts(qi[e], iq[e], 1'b1);
        end
        serving_p   <= serving_1;
        slot_p      <= slot_1;
        sc_p        <= sc_1;
        reg_p       <= reg_1;
        coreset_p   <= coreset_1;
        carrier_p   <= carrier_1;
        last_reg_p  <= last_reg_1;
        pass_last_p <= pass_last_1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_p <= 1'b0;
            data_p  <= 1'b0;
        end else begin
            valid_p <= valid_1;
            data_p  <= data_1;
        end
    end

    // STAGE 3: PRODUCTS PER PORT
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
            if (serving_p) begin
                z_i_2[e] <= 28'(join_parts(pair_i[e], 32'd0));
                z_q_2[e] <= 28'(join_parts(pair_q[e], 32'd0));
            end else begin
                z_i_2[e] <= '0;
                z_q_2[e] <= '0;
            end
        end
        slot_2      <= slot_p;
        sc_2        <= sc_p;
        reg_2       <= reg_p;
        coreset_2   <= coreset_p;
        carrier_2   <= carrier_p;
        last_reg_2  <= last_reg_p;
        pass_last_2 <= pass_last_p;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            data_2  <= 1'b0;
        end else begin
            valid_2 <= valid_p;
            data_2  <= data_p;
        end
    end

    // STAGE 4: SUM OVER THE PANEL'S PORTS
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
            logic [31:0] held_i;
            logic [31:0] held_q;
            logic [31:0] second_i;
            logic [31:0] second_q;
            held_i = (slot_2 == 2'd0) ? '0 : 32'(z_i_3);
            held_q = (slot_2 == 2'd0) ? '0 : 32'(z_q_3);
            second_i = (NQ == 2) ? 32'(z_i_2[NQ-1]) : '0;
            second_q = (NQ == 2) ? 32'(z_q_2[NQ-1]) : '0;
            z_i_3 <= 29'(sum4(held_i, 32'(z_i_2[0]), second_i, 32'd0, 1'b0));
            z_q_3 <= 29'(sum4(held_q, 32'(z_q_2[0]), second_q, 32'd0, 1'b0));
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

    // STAGE 5: SCALING
    logic [9:0] narrow_i_4;
    logic [9:0] narrow_q_4;
    logic       data_4;
    logic       complete_4;
    logic [3:0] sc_4;
    logic [7:0] reg_4;
    logic [1:0] coreset_4;
    logic       carrier_4;
    logic       last_reg_4;
    logic       pass_last_4;

    always_ff @(posedge clk) begin
        narrow_i_4  <= scale(z_i_3, llr_shift);
        narrow_q_4  <= scale(z_q_3, llr_shift);
        sc_4        <= sc_3;
        reg_4       <= reg_3;
        coreset_4   <= coreset_3;
        carrier_4   <= carrier_3;
        last_reg_4  <= last_reg_3;
        pass_last_4 <= pass_last_3;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_4     <= 1'b0;
            complete_4 <= 1'b0;
        end else begin
            data_4     <= data_3;
            complete_4 <= complete_3;
        end
    end

    // STAGE 6: LLRS INTO THE PORT REGISTERS
    // The data register is filled in place, one RE at a time, and shown on the
    // port when the eighth RE of a REG completes its first beat.
    logic       emit;
    logic [3:0] index;
    logic [7:0] llr_0;
    logic [7:0] llr_1;

    assign emit = complete_4 && data_4;
    assign index = data_index(sc_4);
    assign llr_0 = llr(narrow_i_4);
    assign llr_1 = llr(narrow_q_4);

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
            llr_done  <= complete_4 && pass_last_4;
            if (emit && index >= 4'd7) begin
                llr_keep <= (index == 4'd8) ? 16'h0003 : 16'hFFFF;
                llr_last <= index == 4'd8 && last_reg_4;
                llr_user <= {2'b00, index == 4'd8, reg_4, coreset_4, 2'b00, carrier_4};
            end
        end
    end

endmodule
