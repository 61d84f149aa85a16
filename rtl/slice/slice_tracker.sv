// Per-beam timing, frequency and Doppler correlators over the pilot pass.
module slice_tracker
  import pdcch_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   sym_start,
    input  logic [1:0]             cur_tag,

    input  logic                   tk_valid,
    input  logic [1:0]             tk_slot,
    input  re_ctx_t                tk_ctx,
    input  logic [LANES-1:0][27:0] tk_h,
    input  logic [LANES-1:0][27:0] tk_h1,
    input  logic [1:0]             tk_count,

    output logic                   tracker_done,
    input  logic                   report_go,

    output logic                   trk_valid,
    output logic [1:0]             trk_tag,
    output logic [2:0]             trk_beam,
    output logic [95:0]            trk_data
);

    // At most two ports of the serving panel arrive per transfer.
    localparam int UNITS = (LANES >= 2) ? 2 : 1;

    // A beam sees at most 2 carriers x 66 RBs x 3 pilots x 2 ports = 792 terms
    // a symbol. The largest terms (timing, 17 bits signed, and Doppler, 16 bits
    // unsigned) then need 27 bits.
    localparam int ACC_W = 27;

    typedef struct packed {
        logic signed [ACC_W-1:0] timing_i;
        logic signed [ACC_W-1:0] timing_q;
        logic signed [ACC_W-1:0] freq_i;
        logic signed [ACC_W-1:0] freq_q;
        logic signed [ACC_W-1:0] doppler;
        logic signed [ACC_W-1:0] energy;
    } figures_t;

    function automatic logic [15:0] sat16(input logic signed [ACC_W-1:0] value);
        if (value > ACC_W'(32767)) begin
            return 16'h7fff;
        end
        if (value < -ACC_W'(32768)) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    function automatic logic signed [14:0] magnitude(input logic signed [14:0] value);
        return (value < 0) ? -value : value;
    endfunction

    // Only part of the beat context matters here.
    logic unused_ctx;

    assign unused_ctx = ^tk_ctx;

    // PREVIOUS PILOT PER UNIT
    // A unit meets the ports of its lane in slot order, so its previous pilot of
    // the same port is the oldest of the last SLOTS transfers. A queue replaces
    // the port select that would sit in front of the multipliers.
    logic [UNITS-1:0][SLOTS-1:0][27:0] previous;
    logic [UNITS-1:0][SLOTS-1:0][27:0] previous_copy;   // for the cross products

    // OPERANDS AND PARTIAL PRODUCTS
    // Products of two 14-bit values are split at bit 7 of the second operand
    // and finished a cycle later.
    logic       s1_valid;
    logic       s1_last;
    logic [2:0] s1_beam;
    logic       s2_valid;
    logic       s2_last;
    logic [2:0] s2_beam;

    // enables, one copy per figure to keep their load small
    logic [UNITS-1:0][1:0] s2_timing_en;
    logic [UNITS-1:0][3:0] s2_count_en;
    logic [UNITS-1:0][16:0] s2_timing_i;
    logic [UNITS-1:0][16:0] s2_timing_q;
    logic [UNITS-1:0][15:0] s2_freq_i;
    logic [UNITS-1:0][15:0] s2_freq_q;
    logic [UNITS-1:0][15:0] s2_doppler;
    logic [UNITS-1:0][14:0] s2_energy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_last  <= 1'b0;
            s2_valid <= 1'b0;
            s2_last  <= 1'b0;
        end else begin
            s1_valid <= tk_valid && tk_ctx.owned;
            s1_last  <= tk_valid && tk_ctx.pass_last && (tk_slot == 2'(SLOTS - 1));
            s2_valid <= s1_valid;
            s2_last  <= s1_last;
        end
    end

    always_ff @(posedge clk) begin
        s1_beam <= tk_ctx.beam;
        s2_beam <= s1_beam;
    end

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
        logic [1:0]         lane;
        logic               port_panel;
        logic               serving;
        logic signed [13:0] h_i;
        logic signed [13:0] h_q;
        logic signed [13:0] p_i;
        logic signed [13:0] p_q;
        logic signed [13:0] c_i;
        logic signed [13:0] c_q;
        logic signed [13:0] r_i;
        logic signed [13:0] r_q;

        logic               s1_timing_en;
        logic               s1_count_en;
        logic signed [20:0] s1_hp_ii_low;
        logic signed [20:0] s1_hp_qq_low;
        logic signed [20:0] s1_hp_qi_low;
        logic signed [20:0] s1_hp_iq_low;
        logic signed [20:0] s1_hp_ii_high;
        logic signed [20:0] s1_hp_qq_high;
        logic signed [20:0] s1_hp_qi_high;
        logic signed [20:0] s1_hp_iq_high;
        logic signed [20:0] s1_hr_ii_low;
        logic signed [20:0] s1_hr_qq_low;
        logic signed [20:0] s1_hr_qi_low;
        logic signed [20:0] s1_hr_iq_low;
        logic signed [20:0] s1_hr_ii_high;
        logic signed [20:0] s1_hr_qq_high;
        logic signed [20:0] s1_hr_qi_high;
        logic signed [20:0] s1_hr_iq_high;
        logic signed [14:0] s1_diff_i;
        logic signed [14:0] s1_diff_q;
        logic [14:0]        s1_energy;

        if (LANES == 4) begin : g_four
            assign lane       = {tk_ctx.panel, 1'(unit)};
            assign port_panel = tk_ctx.panel;
        end else if (LANES == 2) begin : g_two
            assign lane       = 2'(unit);
            assign port_panel = tk_slot[0];
        end else begin : g_one
            assign lane       = 2'd0;
            assign port_panel = tk_slot[1];
        end

        assign serving = (port_panel == tk_ctx.panel);

        if (SLOTS == 1) begin : g_single
            always_ff @(posedge clk) begin
                if (tk_valid) begin
                    previous[unit][0]      <= tk_h[lane];
                    previous_copy[unit][0] <= tk_h[lane];
                end
            end
        end else begin : g_queue
            always_ff @(posedge clk) begin
                if (tk_valid) begin
                    previous[unit]      <= {tk_h[lane], previous[unit][SLOTS-1:1]};
                    previous_copy[unit] <= {tk_h[lane], previous_copy[unit][SLOTS-1:1]};
                end
            end
        end

        assign h_i     = tk_h[lane][13:0];
        assign h_q     = tk_h[lane][27:14];
        assign p_i     = previous[unit][0][13:0];
        assign p_q     = previous[unit][0][27:14];
        assign c_i     = previous_copy[unit][0][13:0];
        assign c_q     = previous_copy[unit][0][27:14];
        assign r_i     = tk_h1[lane][13:0];
        assign r_q     = tk_h1[lane][27:14];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                s1_timing_en       <= 1'b0;
                s1_count_en        <= 1'b0;
                s2_timing_en[unit] <= '0;
                s2_count_en[unit]  <= '0;
            end else begin
                s1_timing_en       <= tk_valid && tk_ctx.owned && serving &&
                                      (tk_ctx.pilot_in_group != 5'd0);
                s1_count_en        <= tk_valid && tk_ctx.owned && serving && (tk_count != 2'd0);
                s2_timing_en[unit] <= {2{s1_timing_en}};
                s2_count_en[unit]  <= {4{s1_count_en}};
            end
        end

        always_ff @(posedge clk) begin
            s1_hp_ii_low  <= h_i * $signed({1'b0, p_i[6:0]});
            s1_hp_qq_low  <= h_q * $signed({1'b0, p_q[6:0]});
            s1_hp_qi_low  <= h_q * $signed({1'b0, c_i[6:0]});
            s1_hp_iq_low  <= h_i * $signed({1'b0, c_q[6:0]});
            s1_hp_ii_high <= h_i * $signed(p_i[13:7]);
            s1_hp_qq_high <= h_q * $signed(p_q[13:7]);
            s1_hp_qi_high <= h_q * $signed(c_i[13:7]);
            s1_hp_iq_high <= h_i * $signed(c_q[13:7]);

            s1_hr_ii_low  <= h_i * $signed({1'b0, r_i[6:0]});
            s1_hr_qq_low  <= h_q * $signed({1'b0, r_q[6:0]});
            s1_hr_qi_low  <= h_q * $signed({1'b0, r_i[6:0]});
            s1_hr_iq_low  <= h_i * $signed({1'b0, r_q[6:0]});
            s1_hr_ii_high <= h_i * $signed(r_i[13:7]);
            s1_hr_qq_high <= h_q * $signed(r_q[13:7]);
            s1_hr_qi_high <= h_q * $signed(r_i[13:7]);
            s1_hr_iq_high <= h_i * $signed(r_q[13:7]);

            s1_diff_i     <= 15'(h_i) - 15'(r_i);
            s1_diff_q     <= 15'(h_q) - 15'(r_q);
            s1_energy     <= 15'(magnitude(15'(h_i))) + 15'(magnitude(15'(h_q)));
        end

        // TERMS
        always_ff @(posedge clk) begin
            logic signed [29:0] timing_i;
            logic signed [29:0] timing_q;
            logic signed [29:0] freq_i;
            logic signed [29:0] freq_q;
            timing_i = ((30'(s1_hp_ii_high) + 30'(s1_hp_qq_high)) <<< 7) +
                       30'(s1_hp_ii_low) + 30'(s1_hp_qq_low);
            timing_q = ((30'(s1_hp_qi_high) - 30'(s1_hp_iq_high)) <<< 7) +
                       30'(s1_hp_qi_low) - 30'(s1_hp_iq_low);
            freq_i   = ((30'(s1_hr_ii_high) + 30'(s1_hr_qq_high)) <<< 7) +
                       30'(s1_hr_ii_low) + 30'(s1_hr_qq_low);
            freq_q   = ((30'(s1_hr_qi_high) - 30'(s1_hr_iq_high)) <<< 7) +
                       30'(s1_hr_qi_low) - 30'(s1_hr_iq_low);

            s2_timing_i[unit] <= 17'(timing_i >>> 12);
            s2_timing_q[unit] <= 17'(timing_q >>> 12);
            s2_freq_i[unit]   <= 16'(freq_i >>> 13);
            s2_freq_q[unit]   <= 16'(freq_q >>> 13);
            s2_doppler[unit]  <= 16'(magnitude(s1_diff_i)) + 16'(magnitude(s1_diff_q));
            s2_energy[unit]   <= s1_energy;
        end
    end

    // PAIR SUMS
    // The two units' terms are added a stage ahead of the accumulators, and the
    // beam is decoded to one-hot there, so the accumulate is a select and one add.
    figures_t [1:0]   unit_term;
    figures_t         pair;
    logic             s3_last;
    logic [BEAMS-1:0] s3_select;

    always_comb begin
        unit_term = '0;
        for (int unit = 0; unit < UNITS; unit++) begin
            if (s2_timing_en[unit][0]) begin
                unit_term[unit].timing_i = ACC_W'($signed(s2_timing_i[unit]));
            end
            if (s2_timing_en[unit][1]) begin
                unit_term[unit].timing_q = ACC_W'($signed(s2_timing_q[unit]));
            end
            if (s2_count_en[unit][0]) begin
                unit_term[unit].freq_i = ACC_W'($signed(s2_freq_i[unit]));
            end
            if (s2_count_en[unit][1]) begin
                unit_term[unit].freq_q = ACC_W'($signed(s2_freq_q[unit]));
            end
            if (s2_count_en[unit][2]) begin
                unit_term[unit].doppler = ACC_W'(s2_doppler[unit]);
            end
            if (s2_count_en[unit][3]) begin
                unit_term[unit].energy = ACC_W'(s2_energy[unit]);
            end
        end
    end

    always_ff @(posedge clk) begin
        pair.timing_i <= unit_term[0].timing_i + unit_term[1].timing_i;
        pair.timing_q <= unit_term[0].timing_q + unit_term[1].timing_q;
        pair.freq_i   <= unit_term[0].freq_i + unit_term[1].freq_i;
        pair.freq_q   <= unit_term[0].freq_q + unit_term[1].freq_q;
        pair.doppler  <= unit_term[0].doppler + unit_term[1].doppler;
        pair.energy   <= unit_term[0].energy + unit_term[1].energy;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_last   <= 1'b0;
            s3_select <= '0;
        end else begin
            s3_last <= s2_last;
            for (int beam = 0; beam < BEAMS; beam++) begin
                s3_select[beam] <= s2_valid && s2_beam == 3'(beam);
            end
        end
    end

    // ACCUMULATION
    // One adder set serves all beams, since a transfer carries a single beam.
    figures_t             current;
    figures_t             updated;
    figures_t [BEAMS-1:0] acc;

    always_comb begin
        current = '0;
        for (int beam = 0; beam < BEAMS; beam++) begin
            current = current | (acc[beam] & {$bits(figures_t){s3_select[beam]}});
        end
    end

    assign updated.timing_i = current.timing_i + pair.timing_i;
    assign updated.timing_q = current.timing_q + pair.timing_q;
    assign updated.freq_i   = current.freq_i + pair.freq_i;
    assign updated.freq_q   = current.freq_q + pair.freq_q;
    assign updated.doppler  = current.doppler + pair.doppler;
    assign updated.energy   = current.energy + pair.energy;

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
        logic     acc_clk;
        figures_t acc_q;

        clock_gate u_cg_acc (
            .clk         (clk),
            .enable      (s3_select[beam] || sym_start || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (acc_clk)
        );

        always_ff @(posedge acc_clk) begin
            if (!rst_n || sym_start) begin
                acc_q <= '0;
            end else begin
                acc_q <= updated;
            end
        end

        assign acc[beam] = acc_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || sym_start) begin
            tracker_done <= 1'b0;
        end else begin
            tracker_done <= s3_last;
        end
    end

    // REPORTS
    // Beam 0 is loaded into the port register by report_go itself, so that it
    // leaves in the same cycle as the partial sums.
    logic       reporting;
    logic [2:0] report_next;
    logic       report_load;
    logic [2:0] report_beam;
    figures_t   report;

    assign report_load = report_go || reporting;
    assign report_beam = report_go ? 3'd0 : report_next;
    assign report      = acc[report_beam];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reporting   <= 1'b0;
            report_next <= 3'd0;
        end else if (report_go) begin
            reporting   <= 1'b1;
            report_next <= 3'd1;
        end else if (reporting) begin
            reporting   <= (report_next != 3'd7);
            report_next <= report_next + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trk_valid <= 1'b0;
            trk_tag   <= 2'd0;
            trk_beam  <= 3'd0;
            trk_data  <= '0;
        end else begin
            trk_valid <= report_load;
            if (report_load) begin
                trk_tag  <= cur_tag;
                trk_beam <= report_beam;
                trk_data <= {sat16(report.energy >>> 6),
                             sat16(report.doppler >>> 6),
                             sat16(report.freq_q >>> 6),
                             sat16(report.freq_i >>> 6),
                             sat16(report.timing_q >>> 8),
                             sat16(report.timing_i >>> 8)};
            end
        end
    end

endmodule
