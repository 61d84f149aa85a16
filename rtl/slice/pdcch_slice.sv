// Hardened slice that demodulates the CORESET symbols of one carrier pair.
module pdcch_slice
  import pdcch_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // RE STREAM
    input  logic         re_valid,
    output logic         re_ready,
    input  logic [95:0]  re_data,
    input  logic         re_last,

    // LLR BEATS
    output logic         llr_valid,
    output logic [127:0] llr_data,
    output logic [15:0]  llr_keep,
    output logic         llr_last,
    output logic [15:0]  llr_user,
    input  logic         llr_credit,

    // SYMBOL COMMAND
    input  logic         sym_valid,
    input  logic [31:0]  sym_data,
    output logic         sym_ready,

    // BEAM STATE
    input  logic         beam_valid,
    input  logic [1:0]   beam_tag,
    input  logic [2:0]   beam_index,
    input  logic [33:0]  beam_state,

    // TRACKING REPORTS
    output logic         trk_valid,
    output logic [1:0]   trk_tag,
    output logic [2:0]   trk_beam,
    output logic [63:0]  trk_data,

    // COMMON PHASE
    output logic         cpe_sum_valid,
    output logic [1:0]   cpe_sum_tag,
    output logic [191:0] cpe_sum,
    input  logic         cpe_corr_valid,
    input  logic [1:0]   cpe_corr_tag,
    input  logic [31:0]  cpe_corr_phase,

    // CONFIGURATION AND STATUS
    input  logic         cfg_wr,
    input  logic [3:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_stat_valid,
    output logic [1:0]   cfg_stat_addr,
    output logic [31:0]  cfg_stat_data
);

    // LANES CHECK
    // Three lanes cannot share the four ports of a beat evenly.
    if (LANES != 1 && LANES != 2 && LANES != 4) begin : g_lanes_check
        $fatal(1, "pdcch_slice: LANES must be 1, 2 or 4, not %0d", LANES);
    end

    // TEST
    // The chains are stitched after synthesis. Until then scan_out is held low.
    logic unused_test;

    assign unused_test = ^{test_mode, scan_in};
    assign scan_out    = '0;

    // RESET
    // The pin is driven by a spine register. Local flops take the reset tree
    // of the slice off the boundary path, one per unit to split the load.
    logic reset_ctrl_n;
    logic reset_reader_n;
    logic reset_derot_n;
    logic reset_chest_n;
    logic reset_combiner_n;
    logic reset_tracker_n;

    always_ff @(posedge clk) begin
        reset_ctrl_n     <= rst_n;
        reset_reader_n   <= rst_n;
        reset_derot_n    <= rst_n;
        reset_chest_n    <= rst_n;
        reset_combiner_n <= rst_n;
        reset_tracker_n  <= rst_n;
    end

    // INPUT PORT REGISTERS
    logic                 re_valid_q;
    logic [95:0]          re_data_q;
    logic                 re_last_q;
    logic                 llr_credit_q;
    logic                 sym_valid_q;
    sym_cmd_t             sym_data_q;
    logic                 beam_valid_q;
    logic [1:0]           beam_tag_q;
    logic [2:0]           beam_index_q;
    beam_state_t          beam_state_q;
    logic                 cpe_corr_valid_q;
    logic [1:0]           cpe_corr_tag_q;
    logic [1:0][15:0]     cpe_corr_phase_q;
    logic                 cfg_wr_q;
    logic [3:0]           cfg_addr_q;
    logic [31:0]          cfg_wdata_q;

    always_ff @(posedge clk) begin
        if (!reset_ctrl_n) begin
            re_valid_q       <= 1'b0;
            llr_credit_q     <= 1'b0;
            sym_valid_q      <= 1'b0;
            beam_valid_q     <= 1'b0;
            cpe_corr_valid_q <= 1'b0;
            cfg_wr_q         <= 1'b0;
        end else begin
            re_valid_q       <= re_valid;
            llr_credit_q     <= llr_credit;
            sym_valid_q      <= sym_valid;
            beam_valid_q     <= beam_valid;
            cpe_corr_valid_q <= cpe_corr_valid;
            cfg_wr_q         <= cfg_wr;
        end
    end

    always_ff @(posedge clk) begin
        re_data_q        <= re_data;
        re_last_q        <= re_last;
        sym_data_q       <= sym_data;
        beam_tag_q       <= beam_tag;
        beam_index_q     <= beam_index;
        beam_state_q     <= beam_state;
        cpe_corr_tag_q   <= cpe_corr_tag;
        cpe_corr_phase_q <= cpe_corr_phase;
        cfg_addr_q       <= cfg_addr;
        cfg_wdata_q      <= cfg_wdata;
    end

    // CONTROL
    logic                 sym_start;
    sym_cmd_t             cur_cmd;
    carrier_setup_t [1:0] cur_setup;
    logic [1:0]           cur_active;
    logic [1:0][2:0]      enable_changed;
    beam_state_t [7:0]    cur_beam;
    logic [1:0][15:0]     phi;
    logic [4:0]           llr_shift;
    logic                 pilot_go;
    logic                 full_go;
    logic                 corr_waiting;
    logic                 pilot_done;
    logic                 full_done;
    logic                 mismatch;
    logic                 next_valid;
    sym_cmd_t             next_cmd;
    logic [1:0][15:0]     next_nid;
    logic                 dmrs_ready;
    logic                 sums_done;
    logic [3:0][47:0]     sums;
    logic                 noise_done;
    logic [1:0][23:0]     noise;
    logic                 report_go;
    logic                 tracker_done;
    logic                 llr_done;
    logic [3:0][47:0]     cpe_sum_words;

    slice_ctrl u_ctrl (
        .clk            (clk),
        .rst_n          (reset_ctrl_n),
        .port_rst_n     (rst_n),
        .scan_en        (scan_en),
        .sym_valid      (sym_valid_q),
        .sym_data       (sym_data_q),
        .sym_ready      (sym_ready),
        .beam_valid     (beam_valid_q),
        .beam_tag       (beam_tag_q),
        .beam_index     (beam_index_q),
        .beam_state     (beam_state_q),
        .cpe_sum_valid  (cpe_sum_valid),
        .cpe_sum_tag    (cpe_sum_tag),
        .cpe_sum        (cpe_sum_words),
        .cpe_corr_valid (cpe_corr_valid_q),
        .cpe_corr_tag   (cpe_corr_tag_q),
        .cpe_corr_phase (cpe_corr_phase_q),
        .cfg_wr         (cfg_wr_q),
        .cfg_addr       (cfg_addr_q),
        .cfg_wdata      (cfg_wdata_q),
        .cfg_stat_valid (cfg_stat_valid),
        .cfg_stat_addr  (cfg_stat_addr),
        .cfg_stat_data  (cfg_stat_data),
        .sym_start      (sym_start),
        .cur_cmd        (cur_cmd),
        .cur_setup      (cur_setup),
        .cur_active     (cur_active),
        .enable_changed (enable_changed),
        .cur_beam       (cur_beam),
        .phi            (phi),
        .llr_shift      (llr_shift),
        .pilot_go       (pilot_go),
        .full_go        (full_go),
        .corr_waiting   (corr_waiting),
        .pilot_done     (pilot_done),
        .full_done      (full_done),
        .mismatch       (mismatch),
        .next_valid     (next_valid),
        .next_cmd       (next_cmd),
        .next_nid       (next_nid),
        .dmrs_ready     (dmrs_ready),
        .sums_done      (sums_done),
        .sums           (sums),
        .noise_done     (noise_done),
        .noise          (noise),
        .report_go      (report_go),
        .tracker_done   (tracker_done),
        .llr_done       (llr_done)
    );

    assign cpe_sum = cpe_sum_words;

    // READER
    logic                   rd_valid;
    logic [1:0]             rd_slot;
    re_ctx_t                rd_ctx;
    logic [LANES-1:0][23:0] rd_data;
    logic                   llr_sent;

    slice_reader u_reader (
        .clk        (clk),
        .rst_n      (reset_reader_n),
        .port_rst_n (rst_n),
        .scan_en    (scan_en),
        .re_valid   (re_valid_q),
        .re_data    (re_data_q),
        .re_last    (re_last_q),
        .re_ready   (re_ready),
        .sym_start  (sym_start),
        .cur_panel  (cur_cmd.panel),
        .cur_symbol (cur_cmd.symbol),
        .cur_setup  (cur_setup),
        .cur_active (cur_active),
        .pilot_go   (pilot_go),
        .full_go    (full_go),
        .pilot_done (pilot_done),
        .full_done  (full_done),
        .mismatch   (mismatch),
        .llr_credit (llr_credit_q),
        .llr_sent   (llr_sent),
        .rd_valid   (rd_valid),
        .rd_slot    (rd_slot),
        .rd_ctx     (rd_ctx),
        .rd_data    (rd_data)
    );

    // DEROTATION
    logic                   dr_valid;
    logic [1:0]             dr_slot;
    re_ctx_t                dr_ctx;
    logic [LANES-1:0][25:0] dr_data;

    slice_derot u_derot (
        .clk      (clk),
        .rst_n    (reset_derot_n),
        .rd_valid (rd_valid),
        .rd_slot  (rd_slot),
        .rd_ctx   (rd_ctx),
        .rd_data  (rd_data),
        .cur_beam (cur_beam),
        .phi      (phi),
        .dr_valid (dr_valid),
        .dr_slot  (dr_slot),
        .dr_ctx   (dr_ctx),
        .dr_data  (dr_data)
    );

    // CHANNEL ESTIMATION
    logic                   ch_valid;
    logic [1:0]             ch_slot;
    re_ctx_t                ch_ctx;
    logic [LANES-1:0][25:0] ch_d;
    logic [LANES-1:0][27:0] ch_h;
    logic                   tk_valid;
    logic [1:0]             tk_slot;
    re_ctx_t                tk_ctx;
    logic [LANES-1:0][27:0] tk_h;
    logic [LANES-1:0][27:0] tk_h1;
    logic [1:0]             tk_count;
    logic [1:0][15:0]       tk_freq;

    slice_chest u_chest (
        .clk            (clk),
        .rst_n          (reset_chest_n),
        .scan_en        (scan_en),
        .dr_valid       (dr_valid),
        .dr_slot        (dr_slot),
        .dr_ctx         (dr_ctx),
        .dr_data        (dr_data),
        .sym_start      (sym_start),
        .cur_cmd        (cur_cmd),
        .cur_setup      (cur_setup),
        .cur_active     (cur_active),
        .enable_changed (enable_changed),
        .cur_beam       (cur_beam),
        .next_valid     (next_valid),
        .next_cmd       (next_cmd),
        .next_nid       (next_nid),
        .dmrs_ready     (dmrs_ready),
        .ch_valid       (ch_valid),
        .ch_slot        (ch_slot),
        .ch_ctx         (ch_ctx),
        .ch_d           (ch_d),
        .ch_h           (ch_h),
        .tk_valid       (tk_valid),
        .tk_slot        (tk_slot),
        .tk_ctx         (tk_ctx),
        .tk_h           (tk_h),
        .tk_h1          (tk_h1),
        .tk_count       (tk_count),
        .tk_freq        (tk_freq),
        .sums_done      (sums_done),
        .sums           (sums),
        .noise_done     (noise_done),
        .noise          (noise)
    );

    // COMBINING
    slice_combiner u_combiner (
        .clk       (clk),
        .rst_n     (reset_combiner_n),
        .scan_en   (scan_en),
        .ch_valid  (ch_valid),
        .ch_slot   (ch_slot),
        .ch_ctx    (ch_ctx),
        .ch_d      (ch_d),
        .ch_h      (ch_h),
        .llr_shift (llr_shift),
        .llr_valid (llr_valid),
        .llr_data  (llr_data),
        .llr_keep  (llr_keep),
        .llr_last  (llr_last),
        .llr_user  (llr_user),
        .llr_sent  (llr_sent),
        .llr_done  (llr_done)
    );

    // TRACKING
    slice_tracker u_tracker (
        .clk          (clk),
        .rst_n        (reset_tracker_n),
        .scan_en      (scan_en),
        .sym_start    (sym_start),
        .cur_tag      (cur_cmd.tag),
        .tk_valid     (tk_valid),
        .tk_slot      (tk_slot),
        .tk_ctx       (tk_ctx),
        .tk_h         (tk_h),
        .tk_h1        (tk_h1),
        .tk_count     (tk_count),
        .tk_freq      (tk_freq),
        .tracker_done (tracker_done),
        .report_go    (report_go),
        .trk_valid    (trk_valid),
        .trk_tag      (trk_tag),
        .trk_beam     (trk_beam),
        .trk_data     (trk_data)
    );

    // CHECKS
    // A correction that finds the slice waiting must reach every lane's
    // phase register three cycles after it is seen at the pins.
    logic corr_arrives;

    assign corr_arrives = cpe_corr_valid && (cpe_corr_tag == cur_cmd.tag) && corr_waiting;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_corr_check
        a_corr_to_lane: assert property (@(posedge clk) disable iff (reset_derot_n !== 1'b1)
            $past(corr_arrives, 3) |-> u_derot.g_lane[lane].phase_q == $past(cpe_corr_phase, 3))
            else $error("correction took more than three cycles to reach lane %0d", lane);
    end

    a_no_ready_in_reset: assert property (@(posedge clk)
        !rst_n |=> !re_ready && !sym_ready)
        else $error("ready asserted while the slice is in reset");

endmodule
