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
    input  logic [1:0][15:0]       tk_freq,         // CPE term Q per unit, three cycles after the pilot

    output logic                   tracker_done,
    input  logic                   report_go,

    output logic                   trk_valid,
    output logic [1:0]             trk_tag,
    output logic [2:0]             trk_beam,
    output logic [63:0]            trk_data
);

    // At most two ports of the serving panel arrive per transfer.
    localparam int UNITS = (LANES >= 2) ? 2 : 1;

    // A beam sees at most 2 carriers x 66 RBs x 3 pilots x 2 ports = 792 terms
    // a symbol. The largest terms (timing, 17 bits signed, and Doppler, 16 bits
    // unsigned) then need 27 bits.
    localparam int ACC_W = 27;

    // The loops use only the Q parts of timing and frequency.
    typedef struct packed {
        logic signed [ACC_W-1:0] timing_q;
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

    function automatic logic [14:0] magnitude(input logic signed [14:0] value);
        return value[14] ? 15'(prefix_add(~32'(value), 32'd0, 1'b1)) : value;
    endfunction

    // Each 14x14 product is split at bits 10 and 5 of the previous pilot, so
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

    // The two cross products are first subtracted part by part, so that the
    // next stage joins three words.
    typedef struct packed {
        logic signed [18:0] top;
        logic signed [19:0] middle;
        logic signed [19:0] bottom;
    } split_sum_t;

    function automatic split_sum_t subtract_parts(input split_product_t a, input split_product_t b);
        split_sum_t result;
        result.top = 19'(a.top) - 19'(b.top);
        result.middle = 20'(a.middle) - 20'(b.middle);
        result.bottom = 20'(a.bottom) - 20'(b.bottom);
        return result;
    endfunction

    function automatic logic [31:0] join_parts(input split_sum_t s, input logic [31:0] constant);
        return sum4(32'(s.top) << 10, 32'(s.middle) << 5, 32'(s.bottom), constant, 1'b0);
    endfunction

    // Only part of the beat context matters here.
    logic unused_ctx;

    assign unused_ctx = ^tk_ctx;

    // PREVIOUS PILOT PER UNIT
    // A unit meets the ports of its lane in slot order, so its previous pilot of
    // the same port is the oldest of the last SLOTS transfers. A queue replaces
    // the port select that would sit in front of the multipliers.
    logic [UNITS-1:0][SLOTS-1:0][27:0] previous;

    // OPERANDS AND PARTIAL PRODUCTS
    // The frequency figure is the CPE term, which the chest computes for the
    // same pilots, so only the timing products are formed here.
    logic       s1_valid;
    logic       s1_last;
    logic [2:0] s1_beam;
    logic       sp_valid;
    logic       sp_last;
    logic [2:0] sp_beam;
    logic       s2_valid;
    logic       s2_last;
    logic [2:0] s2_beam;

    // enables, one copy per figure to keep their load small
    logic [UNITS-1:0]       s2_timing_en;
    logic [UNITS-1:0][2:0]  s2_count_en;
    logic [UNITS-1:0][16:0] s2_timing_q;
    logic [UNITS-1:0][15:0] s2_doppler;
    logic [UNITS-1:0][14:0] s2_energy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_last  <= 1'b0;
            sp_valid <= 1'b0;
            sp_last  <= 1'b0;
            s2_valid <= 1'b0;
            s2_last  <= 1'b0;
        end else begin
            s1_valid <= tk_valid && tk_ctx.owned;
            s1_last  <= tk_valid && tk_ctx.pass_last && (tk_slot == 2'(SLOTS - 1));
            sp_valid <= s1_valid;
            sp_last  <= s1_last;
            s2_valid <= sp_valid;
            s2_last  <= sp_last;
        end
    end

    always_ff @(posedge clk) begin
        s1_beam <= tk_ctx.beam;
        sp_beam <= s1_beam;
        s2_beam <= sp_beam;
    end

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
        logic [1:0]         lane;
        logic               port_panel;
        logic               serving;
        logic signed [13:0] h_i;
        logic signed [13:0] h_q;
        logic signed [13:0] p_i;
        logic signed [13:0] p_q;
        logic signed [13:0] r_i;
        logic signed [13:0] r_q;

        logic               s1_timing_en;
        logic               s1_count_en;
        split_product_t     s1_qi;
        split_product_t     s1_iq;
        logic signed [14:0] s1_diff_i;
        logic signed [14:0] s1_diff_q;
        logic [14:0]        s1_energy;
        logic               sp_timing_en;
        logic               sp_count_en;
        split_sum_t         sp_timing_q;
        logic signed [14:0] sp_diff_i;
        logic signed [14:0] sp_diff_q;
        logic [14:0]        sp_energy;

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
                    previous[unit][0] <= tk_h[lane];
                end
            end
        end else begin : g_queue
            always_ff @(posedge clk) begin
                if (tk_valid) begin
                    previous[unit] <= {tk_h[lane], previous[unit][SLOTS-1:1]};
                end
            end
        end

        assign h_i     = tk_h[lane][13:0];
        assign h_q     = tk_h[lane][27:14];
        assign p_i     = previous[unit][0][13:0];
        assign p_q     = previous[unit][0][27:14];
        assign r_i     = tk_h1[lane][13:0];
        assign r_q     = tk_h1[lane][27:14];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                s1_timing_en       <= 1'b0;
                s1_count_en        <= 1'b0;
                sp_timing_en       <= 1'b0;
                sp_count_en        <= 1'b0;
                s2_timing_en[unit] <= '0;
                s2_count_en[unit]  <= '0;
            end else begin
                s1_timing_en       <= tk_valid && tk_ctx.owned && serving &&
                                      (tk_ctx.pilot_in_group != 5'd0);
                s1_count_en        <= tk_valid && tk_ctx.owned && serving && (tk_count != 2'd0);
                sp_timing_en       <= s1_timing_en;
                sp_count_en        <= s1_count_en;
                s2_timing_en[unit] <= sp_timing_en;
                s2_count_en[unit]  <= {3{sp_count_en}};
            end
        end

        always_ff @(posedge clk) begin
            s1_qi <= multiply(h_q, p_i);
            s1_iq <= multiply(h_i, p_q);

            s1_diff_i     <= 15'(prefix_add(32'(h_i), ~32'(r_i), 1'b1));
            s1_diff_q     <= 15'(prefix_add(32'(h_q), ~32'(r_q), 1'b1));
            s1_energy     <= 15'(prefix_add(32'(magnitude(15'(h_i))), 32'(magnitude(15'(h_q))), 1'b0));
        end

        always_ff @(posedge clk) begin
            sp_timing_q <= subtract_parts(s1_qi, s1_iq);
            sp_diff_i   <= s1_diff_i;
            sp_diff_q   <= s1_diff_q;
            sp_energy   <= s1_energy;
        end

        // TERMS
        always_ff @(posedge clk) begin
            logic signed [29:0] timing_q;
            timing_q = 30'(join_parts(sp_timing_q, 32'd0));

            s2_timing_q[unit] <= 17'(timing_q >>> 12);
            s2_doppler[unit]  <= 16'(prefix_add(32'(magnitude(sp_diff_i)), 32'(magnitude(sp_diff_q)), 1'b0));
            s2_energy[unit]   <= sp_energy;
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
            if (s2_timing_en[unit]) begin
                unit_term[unit].timing_q = ACC_W'($signed(s2_timing_q[unit]));
            end
            if (s2_count_en[unit][0]) begin
                unit_term[unit].freq_q = ACC_W'($signed(tk_freq[unit]));
            end
            if (s2_count_en[unit][1]) begin
                unit_term[unit].doppler = ACC_W'(s2_doppler[unit]);
            end
            if (s2_count_en[unit][2]) begin
                unit_term[unit].energy = ACC_W'(s2_energy[unit]);
            end
        end
    end

    always_ff @(posedge clk) begin
        pair.timing_q <= ACC_W'(prefix_add(32'(unit_term[0].timing_q), 32'(unit_term[1].timing_q), 1'b0));
        pair.freq_q   <= ACC_W'(prefix_add(32'(unit_term[0].freq_q), 32'(unit_term[1].freq_q), 1'b0));
        pair.doppler  <= ACC_W'(prefix_add(32'(unit_term[0].doppler), 32'(unit_term[1].doppler), 1'b0));
        pair.energy   <= ACC_W'(prefix_add(32'(unit_term[0].energy), 32'(unit_term[1].energy), 1'b0));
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

    assign updated.timing_q = ACC_W'(prefix_add(32'(current.timing_q), 32'(pair.timing_q), 1'b0));
    assign updated.freq_q   = ACC_W'(prefix_add(32'(current.freq_q), 32'(pair.freq_q), 1'b0));
    assign updated.doppler  = ACC_W'(prefix_add(32'(current.doppler), 32'(pair.doppler), 1'b0));
    assign updated.energy   = ACC_W'(prefix_add(32'(current.energy), 32'(pair.energy), 1'b0));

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
                             sat16(report.timing_q >>> 8)};
            end
        end
    end

endmodule
