// DMRS channel estimator of the slice.
module slice_chest
  import pdcch_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,

    // DEROTATED RES
    input  logic                         dr_valid,
    input  logic [1:0]                   dr_slot,
    input  re_ctx_t                      dr_ctx,
    input  logic [LANES-1:0][25:0]       dr_data,

    // SYMBOL
    // Of the commands the chest takes symbol, slot and panel map, of the beams
    // the class; the rest is for other units.
    input  logic                         sym_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  sym_cmd_t                     cur_cmd,
    /* verilator lint_on UNUSEDSIGNAL */
    input  carrier_setup_t [1:0]         cur_setup,
    input  logic [1:0]                   cur_active,
    input  logic [1:0][CORESETS-1:0]     enable_changed,
    /* verilator lint_off UNUSEDSIGNAL */
    input  beam_state_t [BEAMS-1:0]      cur_beam,
    /* verilator lint_on UNUSEDSIGNAL */

    // DMRS SET-UP
    input  logic                         next_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  sym_cmd_t                     next_cmd,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0][15:0]             next_nid,
    output logic                         dmrs_ready,

    // FULL PASS TO THE COMBINER
    output logic                         ch_valid,
    output logic [1:0]                   ch_slot,
    output re_ctx_t                      ch_ctx,
    output logic [LANES-1:0][25:0]       ch_d,
    output logic [LANES-1:0][27:0]       ch_h,

    // PILOT PASS TO THE TRACKER
    output logic                         tk_valid,
    output logic [1:0]                   tk_slot,
    output re_ctx_t                      tk_ctx,
    output logic [LANES-1:0][27:0]       tk_h,
    output logic [LANES-1:0][27:0]       tk_h1,
    output logic [1:0]                   tk_count,
    output logic [1:0][15:0]             tk_freq,

    // SUMS TO CONTROL
    output logic                         sums_done,
    output logic [3:0][47:0]             sums,
    output logic                         noise_done,
    output logic [1:0][23:0]             noise
);

    // Only the two ports of the owner's panel are estimated, so at two and four
    // lanes two estimation lanes run side by side, and at one lane a single one
    // takes the panel's ports in turn.
    localparam int NQ = (LANES >= 2) ? 2 : 1;
    localparam logic [1:0] LAST_SLOT = 2'(SLOTS - 1);

    typedef logic signed [13:0] value_t;

    function automatic int lane_of(input int e, input logic panel);
        return (LANES == 4) ? 2 * int'(panel) + e : e;
    endfunction

    function automatic logic serves(input logic panel, input logic [1:0] slot);
        if (LANES == 4) begin
            return 1'b1;
        end
        return (LANES == 2) ? slot[0] == panel : slot[1] == panel;
    endfunction

    function automatic logic second_port(input logic lane, input logic slot_low);
        return (NQ == 2) ? lane : slot_low;
    endfunction

    // Table weights divided by 4 as w0, w1, w2; rows by class, columns by count.
    function automatic logic [2:0][4:0] filter_weights(input logic [1:0] cls, input logic [1:0] count);
        logic [4:0] w0;
        logic [4:0] w1;
        logic [4:0] w2;
        w0 = 5'd16;
        w1 = 5'd0;
        w2 = 5'd0;
        if (count == 2'd1) begin
            case (cls)
                2'd0: {w0, w1} = {5'd6, 5'd10};
                2'd1: {w0, w1} = {5'd8, 5'd8};
                2'd2: {w0, w1} = {5'd11, 5'd5};
                default: ;
            endcase
        end else if (count == 2'd2) begin
            case (cls)
                2'd0: {w0, w1, w2} = {5'd4, 5'd7, 5'd5};
                2'd1: {w0, w1, w2} = {5'd6, 5'd6, 5'd4};
                2'd2: {w0, w1, w2} = {5'd10, 5'd4, 5'd2};
                default: ;
            endcase
        end
        return {w2, w1, w0};
    endfunction

    logic [1:0][CORESETS-1:0][1:0] count;
    logic [1:0][CORESETS-1:0]      last_symbol;

    function automatic logic [1:0] count_of(input logic [1:0][CORESETS-1:0][1:0] counts,
                                            input logic carrier, input logic owned,
                                            input logic [1:0] coreset);
        case (coreset)
            2'd0:    return owned ? counts[carrier][0] : 2'd0;
            2'd1:    return owned ? counts[carrier][1] : 2'd0;
            2'd2:    return owned ? counts[carrier][2] : 2'd0;
            default: return 2'd0;
        endcase
    endfunction

    function automatic logic ends_occasion(input logic [1:0][CORESETS-1:0] last,
                                           input logic carrier, input logic [1:0] coreset);
        case (coreset)
            2'd0:    return last[carrier][0];
            2'd1:    return last[carrier][1];
            2'd2:    return last[carrier][2];
            default: return 1'b0;
        endcase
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

    // STAGE 0: LEAST SQUARES
    logic                     last_slot_0;
    logic                     serving_0;
    logic [1:0]               pilot_bits;
    logic [NQ-1:0][27:0]      h_0;
    logic [1:0]               count_0;
    logic                     read;
    logic [7:0]               read_addr;

    assign last_slot_0 = dr_slot == LAST_SLOT;
    assign serving_0 = serves(dr_ctx.panel, dr_slot);

    // h = d * conj(s) with s = (1 - 2*c(2m), 1 - 2*c(2m+1)). Each sign flip is an
    // inversion with its +1 folded into the one adder. A derotated sample stays
    // within 2^11 * sqrt(2), so h fits 14 bits.
    always_comb begin
        for (int e = 0; e < NQ; e++) begin
            value_t d_i;
            value_t d_q;
            d_i = 14'($signed(dr_data[lane_of(e, dr_ctx.panel)][12:0]));
            d_q = 14'($signed(dr_data[lane_of(e, dr_ctx.panel)][25:13]));
            h_0[e] = {14'(sum4(32'(d_q ^ {14{pilot_bits[0]}}), 32'(d_i ^ {14{!pilot_bits[1]}}),
                               32'(!pilot_bits[1]), 32'd0, pilot_bits[0])),
                      14'(sum4(32'(d_i ^ {14{pilot_bits[0]}}), 32'(d_q ^ {14{pilot_bits[1]}}),
                               32'(pilot_bits[1]), 32'd0, pilot_bits[0]))};
        end
    end

    slice_chest_dmrs u_dmrs (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .next_valid     (next_valid),
        .next_slot      (next_cmd.slot),
        .next_symbol    (next_cmd.symbol),
        .next_nid       (next_nid),
        .dmrs_ready     (dmrs_ready),
        .sym_start      (sym_start),
        .pilot_carrier  (dr_ctx.carrier),
        .pilot_advance  (dr_valid && dr_ctx.pilot && last_slot_0),
        .pilot_pass_end (!dr_ctx.full && dr_ctx.pass_last),
        .pilot_bits     (pilot_bits)
    );

    // History is read at the first pilot of an RB in the pilot pass, and in the
    // full pass at the panel's last transfer of sc 5. The words are out four
    // cycles later: in time for the pilot in stage 4, and for the first smoothed
    // pilot of the RB (at sc 9) in stage 2, just after the last smoothed pilot
    // of the RB before (at sc 5). The write of that RB comes after the read.
    assign count_0 = count_of(count, dr_ctx.carrier, dr_ctx.owned, dr_ctx.coreset);
    assign read = dr_valid && dr_ctx.owned
                  && (dr_ctx.full ? dr_ctx.sc == 4'd5 && serving_0 && (NQ == 2 || dr_slot[0])
                                  : dr_ctx.sc == 4'd1 && dr_slot == 2'd0);
    assign read_addr = 8'(dr_ctx.rb) + 8'd66 * 8'(dr_ctx.coreset);

    // STAGE 1
    logic                valid_1;
    logic                serving_1;
    logic [1:0]          slot_1;
    re_ctx_t             ctx_1;
    logic [NQ-1:0][27:0] h_1;
    logic [3:0][2:0][4:0] weight_2;         // one copy per lane and component

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= dr_valid;
        end
    end

    always_ff @(posedge clk) begin
        serving_1 <= serving_0;
        slot_1    <= dr_slot;
        ctx_1     <= dr_ctx;
        h_1       <= h_0;
        weight_2  <= {4{filter_weights(cur_beam[ctx_1.beam].cls,
                                    count_of(count, ctx_1.carrier, ctx_1.owned, ctx_1.coreset))}};
    end

    // SMOOTHER
    logic                smoothed;
    logic [NQ-1:0][27:0] hs;
    logic                rb_done;
    logic [NQ-1:0][27:0] rb_value;

    slice_chest_smoother #(
        .NQ (NQ)
    ) u_smoother (
        .clk            (clk),
        .rst_n          (rst_n),
        .sym_start      (sym_start),
        .step           (valid_1 && ctx_1.full && serving_1),
        .pilot          (ctx_1.pilot),
        .pilot_in_group (ctx_1.pilot_in_group),
        .sc             (ctx_1.sc),
        .rb_in_group    (ctx_1.rb_in_group),
        .second_port    (slot_1[0]),
        .carrier        (ctx_1.carrier),
        .owned          (ctx_1.owned),
        .pass_end       (valid_1 && ctx_1.full && ctx_1.pass_last && slot_1 == LAST_SLOT),
        .h              (h_1),
        .smoothed       (smoothed),
        .hs             (hs),
        .rb_done        (rb_done),
        .rb_value       (rb_value),
        .noise_done     (noise_done),
        .noise          (noise)
    );

    // STAGE 2
    logic                valid_2;
    logic                serving_2;
    logic [1:0]          slot_2;
    re_ctx_t             ctx_2;
    logic [NQ-1:0][27:0] h_2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always_ff @(posedge clk) begin
        serving_2 <= serving_1;
        slot_2    <= slot_1;
        ctx_2     <= ctx_1;
        h_2       <= h_1;
    end

    // STAGE 3
    logic                valid_3;
    logic                serving_3;
    logic [1:0]          slot_3;
    re_ctx_t             ctx_3;
    logic [NQ-1:0][27:0] h_3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    always_ff @(posedge clk) begin
        serving_3 <= serving_2;
        slot_3    <= slot_2;
        ctx_3     <= ctx_2;
        h_3       <= h_2;
    end

    // HISTORY
    logic [NQ-1:0]       port_2;
    logic [1:0][27:0]    h1;
    logic [1:0][27:0]    h2;
    logic [NQ-1:0][27:0] h1_2;
    logic [NQ-1:0][27:0] h2_2;
    logic [NQ-1:0]       write;
    logic [NQ-1:0][1:0]  write_port;
    logic [6:0]          write_rb;
    logic [7:0]          write_addr;

    always_comb begin
        for (int e = 0; e < NQ; e++) begin
            port_2[e] = second_port(1'(e), slot_2[0]);
            h1_2[e] = h1[port_2[e]];
            h2_2[e] = h2[port_2[e]];
            write[e] = rb_done && ctx_2.owned && ends_occasion(last_symbol, ctx_2.carrier, ctx_2.coreset);
            write_port[e] = {ctx_2.panel, port_2[e]};
        end
    end

    // The RB that the smoothed pilot belongs to lies one RB back when sc 1 or 5 completed it.
    assign write_rb = ctx_2.rb - ((ctx_2.sc == 4'd1 || ctx_2.sc == 4'd5) ? 7'd1 : 7'd0);
    assign write_addr = 8'(write_rb) + 8'd66 * 8'(ctx_2.coreset);

    slice_chest_history #(
        .NQ (NQ)
    ) u_history (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .read           (read),
        .read_carrier   (dr_ctx.carrier),
        .read_panel     (dr_ctx.panel),
        .read_addr      (read_addr),
        .read_counted   ({count_0 == 2'd2, count_0 != 2'd0}),
        .write          (write),
        .write_carrier  (ctx_2.carrier),
        .write_port     (write_port),
        .write_addr     (write_addr),
        .write_h1       (rb_value),
        .write_h2       (h1_2),
        .h1             (h1),
        .h2             (h2),
        .last_symbol    (last_symbol)
    );

    slice_chest_counts u_counts (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sym_start      (sym_start),
        .symbol         (cur_cmd.symbol),
        .panel_map      (cur_cmd.panel),
        .cur_setup      (cur_setup),
        .cur_active     (cur_active),
        .enable_changed (enable_changed),
        .full_pass_done (ch_valid && ch_ctx.pass_last && ch_slot == LAST_SLOT),
        .count          (count),
        .last_symbol    (last_symbol)
    );

    // TIME FILTER AND INTERPOLATION
    logic [3:0]       pilot_select;
    logic [1:0][27:0] ht_before;
    logic [1:0][27:0] ht_after;

    slice_chest_filter #(
        .NQ (NQ)
    ) u_filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .sym_start   (sym_start),
        .smoothed    (smoothed),
        .port        (port_2),
        .weight      (weight_2),
        .hs          (hs),
        .h1          (h1_2),
        .h2          (h2_2),
        .read_select (pilot_select),
        .ht_before   (ht_before),
        .ht_after    (ht_after)
    );

    slice_chest_delay #(
        .NQ (NQ)
    ) u_delay (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sym_start    (sym_start),
        .dr_valid     (dr_valid),
        .dr_slot      (dr_slot),
        .dr_ctx       (dr_ctx),
        .dr_data      (dr_data),
        .pilot_select (pilot_select),
        .ht_before    (ht_before),
        .ht_after     (ht_after),
        .ch_valid     (ch_valid),
        .ch_slot      (ch_slot),
        .ch_ctx       (ch_ctx),
        .ch_d         (ch_d),
        .ch_h         (ch_h)
    );

    // STAGE 4
    logic                valid_4;           // pilot-pass transfers only
    logic                serving_4;
    logic [1:0]          slot_4;
    re_ctx_t             ctx_4;
    logic [NQ-1:0][27:0] h_4;
    logic [NQ-1:0][27:0] h1_4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3 && !ctx_3.full;
        end
    end

    always_ff @(posedge clk) begin
        serving_4 <= serving_3;
        slot_4    <= slot_3;
        ctx_4     <= ctx_3;
        h_4       <= h_3;
    end

    always_comb begin
        for (int e = 0; e < NQ; e++) begin
            h1_4[e] = h1[second_port(1'(e), slot_4[0])];
        end
    end

    // CPE SUMS
    logic [NQ-1:0][31:0] cpe_terms;

    slice_chest_cpe #(
        .NQ (NQ)
    ) u_cpe (
        .clk       (clk),
        .rst_n     (rst_n),
        .sym_start (sym_start),
        .valid     (valid_4),
        .add       (serving_4 && ctx_4.owned),
        .carrier   (ctx_4.carrier),
        .panel     (ctx_4.panel),
        .pass_end  (ctx_4.pass_last && slot_4 == LAST_SLOT),
        .h         (h_4),
        .h1        (h1_4),
        .terms     (cpe_terms),
        .sums_done (sums_done),
        .sums      (sums)
    );

    // TRACKER STREAM
    // The stream leaves beside the CPE terms, so that the tracker's sums are
    // final in the same cycle as the CPE sums. It has its own copy of the
    // stage-4 estimates to halve the load on them. The tracker enables every
    // term by owner and panel itself, so lanes are not zeroed here.
    logic [NQ-1:0][27:0] tk_h_4;

    always_ff @(posedge clk) begin
        tk_h_4 <= h_3;
    end

    always_comb begin
        tk_h = '0;
        tk_h1 = '0;
        for (int e = 0; e < NQ; e++) begin
            tk_h[lane_of(e, ctx_4.panel)] = tk_h_4[e];
            tk_h1[lane_of(e, ctx_4.panel)] = h1_4[e];
        end
    end

    // The tracker takes the Q part of the CPE terms as its frequency figure.
    always_comb begin
        tk_freq = '0;
        for (int e = 0; e < NQ; e++) begin
            tk_freq[e] = cpe_terms[e][31:16];
        end
    end

    assign tk_valid = valid_4;
    assign tk_slot  = slot_4;
    assign tk_ctx   = ctx_4;
    assign tk_count = count_of(count, ctx_4.carrier, ctx_4.owned, ctx_4.coreset);

endmodule
