// Spine between the four slices: resets, slice-side register stages and the spine units.
module pdcch_spine
    import pdcch_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                pclk,
    input  logic                presetn,
    input  logic                scan_en,
    input  logic                test_mode,
    // Chains 0 to 2 shift on clk and chain 3 on pclk; the flow stitches them after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]          scan_out,

    // RE input
    input  logic [3:0]          re_valid,
    output logic [3:0]          re_ready,
    input  logic [3:0][95:0]    re_data,
    input  logic [3:0]          re_last,

    // Beam command
    input  logic                beam_valid,
    output logic                beam_ready,
    // Bits 31:19 of the beam command carry nothing.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]         beam_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // LLR output
    output logic                llr_tvalid,
    input  logic                llr_tready,
    output logic [127:0]        llr_tdata,
    output logic [15:0]         llr_tkeep,
    output logic                llr_tlast,
    output logic [15:0]         llr_tuser,

    // APB3
    input  logic [11:0]         apb_paddr,
    input  logic                apb_psel,
    input  logic                apb_penable,
    input  logic                apb_pwrite,
    input  logic [31:0]         apb_pwdata,
    output logic [31:0]         apb_prdata,
    output logic                apb_pready,
    output logic                apb_pslverr,

    // Slices
    output logic [3:0]          slice_rst_n,
    output logic [3:0]          slice_re_valid,
    input  logic [3:0]          slice_re_ready,
    output logic [3:0][95:0]    slice_re_data,
    output logic [3:0]          slice_re_last,
    input  logic [3:0]          slice_llr_valid,
    input  logic [3:0][127:0]   slice_llr_data,
    input  logic [3:0][15:0]    slice_llr_keep,
    input  logic [3:0]          slice_llr_last,
    input  logic [3:0][15:0]    slice_llr_user,
    output logic [3:0]          slice_llr_credit,
    output logic [3:0]          slice_sym_valid,
    output sym_cmd_t [3:0]      slice_sym_data,
    input  logic [3:0]          slice_sym_ready,
    output logic [3:0]          slice_beam_valid,
    output logic [3:0][1:0]     slice_beam_tag,
    output logic [3:0][2:0]     slice_beam_index,
    output beam_state_t [3:0]   slice_beam_state,
    input  logic [3:0]          slice_trk_valid,
    input  logic [3:0][1:0]     slice_trk_tag,
    input  logic [3:0][2:0]     slice_trk_beam,
    input  logic [3:0][63:0]    slice_trk_data,
    input  logic [3:0]          slice_cpe_sum_valid,
    input  logic [3:0][1:0]     slice_cpe_sum_tag,
    input  logic [3:0][191:0]   slice_cpe_sum,
    output logic [3:0]          slice_cpe_corr_valid,
    output logic [3:0][1:0]     slice_cpe_corr_tag,
    output logic [3:0][31:0]    slice_cpe_corr_phase,
    output logic [3:0]          slice_cfg_wr,
    output logic [3:0][3:0]     slice_cfg_addr,
    output logic [3:0][31:0]    slice_cfg_wdata,
    input  logic [3:0]          slice_cfg_stat_valid,
    input  logic [3:0][1:0]     slice_cfg_stat_addr,
    input  logic [3:0][31:0]    slice_cfg_stat_data
);

    assign scan_out = '0;

    // CORE RESET
    // The slices see the synchronized reset through two registers and register it once more inside, so they
    // leave reset at stage 3. The spine's own logic leaves at stage 4, from one copy per unit. The slice
    // registers also take the synchronizer output directly, so that they assert one edge after it and are
    // never unknown after that edge while the pipeline fills.
    // Every clk-domain synchronizer holds its output low for CORE_RESET_STAGES edges after any assertion,
    // so a pulse of any width reaches the end of this pipeline before a port's ready gate opens again.
    logic       core_reset_n;
    logic [2:0] reset_pipe_n;
    logic       reset_beam_n;
    logic       reset_beam_input_n;
    logic       reset_commit_n;
    logic       reset_status_n;
    logic       reset_cpe_n;
    logic       reset_loops_n;
    logic       reset_llr_n;
    logic       reset_llr_output_n;
    logic       reset_check_n;

    reset_sync #(
        .STAGES (CORE_RESET_STAGES)
    ) u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    always_ff @(posedge clk) begin
        reset_pipe_n <= {reset_pipe_n[1:0], core_reset_n};
        reset_beam_n <= reset_pipe_n[2];
        reset_beam_input_n <= reset_pipe_n[2];
        reset_commit_n <= reset_pipe_n[2];
        reset_status_n <= reset_pipe_n[2];
        reset_cpe_n <= reset_pipe_n[2];
        reset_loops_n <= reset_pipe_n[2];
        reset_llr_n <= reset_pipe_n[2];
        reset_llr_output_n <= reset_pipe_n[2];
        reset_check_n <= reset_pipe_n[2];
    end

    // READY GATES
    // The RE readies have their own synchronizer, whose output drives only their gates, so that they fall as
    // reset asserts and the paths from it to the ports stay short. The beam command and the LLR output keep
    // theirs inside their units, by their pins.
    logic re_port_reset_n;

    reset_sync #(
        .STAGES (CORE_RESET_STAGES)
    ) u_re_port_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (re_port_reset_n)
    );

    // APB RESET
    logic apb_reset_n;

    reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_reset_n)
    );

    // SPINE UNIT SIGNALS
    logic                sym_valid;
    sym_cmd_t            sym_data;
    logic                slices_idle;
    logic                forwarding;
    logic                configured;
    logic                broadcast_busy;
    logic                commit_done;
    logic [15:0]         shadow_timeout;
    logic [15:0]         shadow_gain;
    logic [7:0][13:0]    shadow_symbols;
    logic                open_valid;
    logic [1:0]          open_tag;
    logic [7:0]          open_active;
    logic [15:0]         cpe_timeout;
    logic [3:0]          kt;
    logic [3:0]          kf1;
    logic [3:0]          kf2;
    logic [3:0]          kd;
    logic                cpe_busy;
    logic                release_valid;
    logic [1:0]          release_tag;
    logic [7:0]          release_missing;
    logic                corr_valid;
    logic [1:0]          corr_tag;
    logic [31:0]         corr_phase;
    logic                loop_beam_valid;
    logic [1:0]          loop_beam_tag;
    logic [2:0]          loop_beam_index;
    beam_state_t         loop_beam_state;
    logic [7:0][15:0]    beam_theta;
    logic [7:0][15:0]    beam_tau;
    logic [7:0][15:0]    beam_nu;
    logic [7:0][1:0]     beam_cls;
    logic                cfg_wr;
    logic [3:0]          cfg_addr;
    logic [3:0][31:0]    cfg_wdata;
    logic [3:0]          llr_credit;

    logic [3:0]          sym_ready_in;
    logic [3:0]          llr_in_valid;
    logic [3:0][127:0]   llr_in_data;
    logic [3:0][15:0]    llr_in_keep;
    logic [3:0]          llr_in_last;
    logic [3:0][15:0]    llr_in_user;
    logic [3:0]          trk_in_valid;
    logic [3:0][1:0]     trk_in_tag;
    logic [3:0][2:0]     trk_in_beam;
    logic [3:0][63:0]    trk_in_data;
    logic [3:0]          sum_in_valid;
    logic [3:0][1:0]     sum_in_tag;
    logic [3:0][191:0]   sum_in;
    logic [3:0]          stat_in_valid;
    logic [3:0][1:0]     stat_in_addr;
    logic [3:0][31:0]    stat_in_data;

    // SLICE-SIDE STAGES
    // Every group that crosses the slice boundary is registered here, beside the slice it serves.
    for (genvar s = 0; s < 4; s++) begin : g_slice
        // The RE skid buffer sits by the RE pins on the north edge and the other stages beside the slice, so
        // each group has its own copy of the reset.
        logic slice_reset_q;
        logic reset_port_n;
        logic reset_re_n;

        always_ff @(posedge clk) begin
            slice_reset_q <= reset_pipe_n[0] & core_reset_n;
            reset_port_n <= reset_pipe_n[2];
            reset_re_n <= reset_pipe_n[2];
        end

        assign slice_rst_n[s] = slice_reset_q;

        // RE skid buffer. The top's ready is the slice's ready one cycle late, so the two entries hold the
        // beats that arrive in that cycle and the one before. Beats of a new burst are not taken before
        // the slice can take them.
        logic        re_ready_q;
        logic        re_main_valid_q;
        logic        re_skid_valid_q;
        logic        re_skid_select_q;
        logic [96:0] re_main_q;
        logic [96:0] re_skid_q;
        logic        re_accept;
        logic        re_main_open;
        logic        re_skid_load;
        logic        re_skid_valid_next;
        logic        re_main_capture;
        logic        re_skid_capture;
        logic        re_main_clk;
        logic        re_skid_clk;

        assign re_ready[s] = re_ready_q & re_port_reset_n;
        assign re_accept = re_valid[s] & re_ready[s];
        assign re_main_open = !re_main_valid_q || slice_re_ready[s];
        assign re_skid_load = re_accept && (re_skid_valid_q || !re_main_open);
        assign re_skid_valid_next = re_skid_load || (re_skid_valid_q && !re_main_open);

        // The gates open without re_valid, whose port budget leaves too little time to reach a gate that is
        // clocked ahead of the registers. An entry that takes no beat keeps its valid flag low. The skid entry
        // can open on re_ready_q alone, because that is low whenever the entry holds a beat.
        assign re_main_capture = re_main_open;
        assign re_skid_capture = re_ready_q && !re_main_open;

        always_ff @(posedge clk) begin
            if (!reset_re_n) begin
                re_ready_q <= 1'b0;
                re_main_valid_q <= 1'b0;
                re_skid_valid_q <= 1'b0;
                re_skid_select_q <= 1'b0;
            end else begin
                re_ready_q <= slice_re_ready[s] && !re_skid_valid_next && configured;
                re_main_valid_q <= re_main_open ? (re_skid_valid_q || re_accept) : 1'b1;
                re_skid_valid_q <= re_skid_valid_next;
                re_skid_select_q <= re_skid_valid_next;
            end
        end

        clock_gate u_re_main_gate (
            .clk         (clk),
            .enable      (re_main_capture),
            .test_enable (scan_en),
            .gated_clk   (re_main_clk)
        );

        clock_gate u_re_skid_gate (
            .clk         (clk),
            .enable      (re_skid_capture),
            .test_enable (scan_en),
            .gated_clk   (re_skid_clk)
        );

        // A copy of the skid flag drives the 97 data selects, so that the gate enables stay fast.
        always_ff @(posedge re_main_clk) begin
            re_main_q <= re_skid_select_q ? re_skid_q : {re_last[s], re_data[s]};
        end

        always_ff @(posedge re_skid_clk) begin
            re_skid_q <= {re_last[s], re_data[s]};
        end

        assign slice_re_valid[s] = re_main_valid_q;
        assign slice_re_data[s] = re_main_q[95:0];
        assign slice_re_last[s] = re_main_q[96];

        a_skid_room: assert property (@(posedge clk) disable iff (reset_re_n !== 1'b1) re_accept |-> !re_skid_valid_q)
            else $error("RE beat accepted with both skid entries full");

        // LLR beats in, credits out
        logic         llr_clk;
        logic         llr_valid_q;
        logic [127:0] llr_data_q;
        logic [15:0]  llr_keep_q;
        logic         llr_last_q;
        logic [15:0]  llr_user_q;
        logic         credit_q;

        clock_gate u_llr_gate (
            .clk         (clk),
            .enable      (slice_llr_valid[s]),
            .test_enable (scan_en),
            .gated_clk   (llr_clk)
        );

        always_ff @(posedge llr_clk) begin
            llr_data_q <= slice_llr_data[s];
            llr_keep_q <= slice_llr_keep[s];
            llr_last_q <= slice_llr_last[s];
            llr_user_q <= slice_llr_user[s];
        end

        always_ff @(posedge clk) begin
            if (!reset_port_n) begin
                llr_valid_q <= 1'b0;
                credit_q <= 1'b0;
            end else begin
                llr_valid_q <= slice_llr_valid[s];
                credit_q <= llr_credit[s];
            end
        end

        assign llr_in_valid[s] = llr_valid_q;
        assign llr_in_data[s] = llr_data_q;
        assign llr_in_keep[s] = llr_keep_q;
        assign llr_in_last[s] = llr_last_q;
        assign llr_in_user[s] = llr_user_q;
        assign slice_llr_credit[s] = credit_q;

        // Symbol command out, sym_ready in
        logic     sym_valid_q;
        sym_cmd_t sym_data_q;
        logic     sym_ready_q;

        // The source registers change only with their valid, so the repeaters follow them without an enable.
        always_ff @(posedge clk) begin
            if (!reset_port_n) begin
                sym_valid_q <= 1'b0;
                sym_data_q <= '0;
                sym_ready_q <= 1'b0;
            end else begin
                sym_valid_q <= sym_valid;
                sym_ready_q <= slice_sym_ready[s];
                sym_data_q <= sym_data;
            end
        end

        assign slice_sym_valid[s] = sym_valid_q;
        assign slice_sym_data[s] = sym_data_q;
        assign sym_ready_in[s] = sym_ready_q;

        // Beam state out
        logic        beam_valid_q;
        logic [1:0]  beam_tag_q;
        logic [2:0]  beam_index_q;
        beam_state_t beam_state_q;

        always_ff @(posedge clk) begin
            if (!reset_port_n) begin
                beam_valid_q <= 1'b0;
                beam_tag_q <= '0;
                beam_index_q <= '0;
                beam_state_q <= '0;
            end else begin
                beam_valid_q <= loop_beam_valid;
                beam_tag_q <= loop_beam_tag;
                beam_index_q <= loop_beam_index;
                beam_state_q <= loop_beam_state;
            end
        end

        assign slice_beam_valid[s] = beam_valid_q;
        assign slice_beam_tag[s] = beam_tag_q;
        assign slice_beam_index[s] = beam_index_q;
        assign slice_beam_state[s] = beam_state_q;

        // Tracking reports in
        logic        trk_clk;
        logic        trk_valid_q;
        logic [1:0]  trk_tag_q;
        logic [2:0]  trk_beam_q;
        logic [63:0] trk_data_q;

        clock_gate u_trk_gate (
            .clk         (clk),
            .enable      (slice_trk_valid[s]),
            .test_enable (scan_en),
            .gated_clk   (trk_clk)
        );

        always_ff @(posedge trk_clk) begin
            trk_tag_q <= slice_trk_tag[s];
            trk_beam_q <= slice_trk_beam[s];
            trk_data_q <= slice_trk_data[s];
        end

        assign trk_in_valid[s] = trk_valid_q;
        assign trk_in_tag[s] = trk_tag_q;
        assign trk_in_beam[s] = trk_beam_q;
        assign trk_in_data[s] = trk_data_q;

        // CPE partial sums in: cycle 1 of the round trip
        logic         sum_clk;
        logic         sum_valid_q;
        logic [1:0]   sum_tag_q;
        logic [191:0] sum_q;

        clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (slice_cpe_sum_valid[s]),
            .test_enable (scan_en),
            .gated_clk   (sum_clk)
        );

        always_ff @(posedge sum_clk) begin
            sum_tag_q <= slice_cpe_sum_tag[s];
            sum_q <= slice_cpe_sum[s];
        end

        always_ff @(posedge clk) begin
            if (!reset_port_n) begin
                trk_valid_q <= 1'b0;
                sum_valid_q <= 1'b0;
            end else begin
                trk_valid_q <= slice_trk_valid[s];
                sum_valid_q <= slice_cpe_sum_valid[s];
            end
        end

        assign sum_in_valid[s] = sum_valid_q;
        assign sum_in_tag[s] = sum_tag_q;
        assign sum_in[s] = sum_q;

        // CPE correction repeater: cycle 15 of the round trip
        logic        corr_valid_q;
        logic [1:0]  corr_tag_q;
        logic [31:0] corr_phase_q;

        always_ff @(posedge clk) begin
            if (!reset_port_n) begin
                corr_valid_q <= 1'b0;
                corr_tag_q <= '0;
                corr_phase_q <= '0;
            end else begin
                corr_valid_q <= corr_valid;
                corr_tag_q <= corr_tag;
                corr_phase_q <= corr_phase;
            end
        end

        assign slice_cpe_corr_valid[s] = corr_valid_q;
        assign slice_cpe_corr_tag[s] = corr_tag_q;
        assign slice_cpe_corr_phase[s] = corr_phase_q;

        // Configuration writes out, status words in
        logic        cfg_wr_q;
        logic [3:0]  cfg_addr_q;
        logic [31:0] cfg_wdata_q;
        logic        stat_valid_q;
        logic [1:0]  stat_addr_q;
        logic [31:0] stat_data_q;

        always_ff @(posedge clk) begin
            if (!reset_port_n) begin
                cfg_wr_q <= 1'b0;
                cfg_addr_q <= '0;
                cfg_wdata_q <= '0;
                stat_valid_q <= 1'b0;
            end else begin
                cfg_wr_q <= cfg_wr;
                stat_valid_q <= slice_cfg_stat_valid[s];
                cfg_addr_q <= cfg_addr;
                cfg_wdata_q <= cfg_wdata[s];
            end
        end

        always_ff @(posedge clk) begin
            if (slice_cfg_stat_valid[s]) begin
                stat_addr_q <= slice_cfg_stat_addr[s];
                stat_data_q <= slice_cfg_stat_data[s];
            end
        end

        assign slice_cfg_wr[s] = cfg_wr_q;
        assign slice_cfg_addr[s] = cfg_addr_q;
        assign slice_cfg_wdata[s] = cfg_wdata_q;
        assign stat_in_valid[s] = stat_valid_q;
        assign stat_in_addr[s] = stat_addr_q;
        assign stat_in_data[s] = stat_data_q;
    end

    // BEAM COMMAND
    spine_beam u_beam (
        .clk            (clk),
        .reset_n        (reset_beam_n),
        .input_reset_n  (reset_beam_input_n),
        .scan_en        (scan_en),
        .port_rst_n     (rst_n),
        .test_mode      (test_mode),
        .beam_valid     (beam_valid),
        .beam_ready     (beam_ready),
        .beam_data      (beam_data[18:0]),
        .sym_ready      (sym_ready_in),
        .sym_valid      (sym_valid),
        .sym_data       (sym_data),
        .configured     (configured),
        .broadcast_busy (broadcast_busy),
        .commit_done    (commit_done),
        .shadow_timeout (shadow_timeout),
        .shadow_gain    (shadow_gain),
        .shadow_symbols (shadow_symbols),
        .slices_idle    (slices_idle),
        .forwarding     (forwarding),
        .cpe_busy       (cpe_busy),
        .open_valid     (open_valid),
        .open_tag       (open_tag),
        .open_active    (open_active),
        .timeout        (cpe_timeout),
        .kt             (kt),
        .kf1            (kf1),
        .kf2            (kf2),
        .kd             (kd)
    );

    // REGISTERS
    spine_regs u_regs (
        .clk             (clk),
        .commit_reset_n  (reset_commit_n),
        .status_reset_n  (reset_status_n),
        .pclk            (pclk),
        .apb_reset_n     (apb_reset_n),
        .scan_en         (scan_en),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .slices_idle     (slices_idle),
        .forwarding      (forwarding),
        .broadcast_busy  (broadcast_busy),
        .commit_done     (commit_done),
        .configured      (configured),
        .shadow_timeout  (shadow_timeout),
        .shadow_gain     (shadow_gain),
        .shadow_symbols  (shadow_symbols),
        .cfg_wr          (cfg_wr),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .stat_valid      (stat_in_valid),
        .stat_addr       (stat_in_addr),
        .stat_data       (stat_in_data),
        .release_valid   (release_valid),
        .release_missing (release_missing),
        .beam_theta      (beam_theta),
        .beam_tau        (beam_tau),
        .beam_nu         (beam_nu),
        .beam_cls        (beam_cls)
    );

    // COMMON PHASE ERROR
    spine_cpe u_cpe (
        .clk             (clk),
        .rst_n           (reset_cpe_n),
        .scan_en         (scan_en),
        .open_valid      (open_valid),
        .open_tag        (open_tag),
        .open_active     (open_active),
        .timeout         (cpe_timeout),
        .slices_started  (slices_idle),
        .sum_valid       (sum_in_valid),
        .sum_tag         (sum_in_tag),
        .sum             (sum_in),
        .corr_valid      (corr_valid),
        .corr_tag        (corr_tag),
        .corr_phase      (corr_phase),
        .release_valid   (release_valid),
        .release_tag     (release_tag),
        .release_missing (release_missing),
        .busy            (cpe_busy)
    );

    // LOOP RELEASE
    // A slice still in the full pass of the previous symbol starts the released symbol only later, and the
    // loop update would overwrite the beam bank it is waiting for. The release therefore reaches the loops
    // only once every slice has started the released symbol. The next forward needs the same condition,
    // so a held release always goes out before the next collection opens.
    logic       loop_release_held_q;
    logic [1:0] loop_release_tag_q;
    logic       loop_release_valid;
    logic [1:0] loop_release_tag;

    assign loop_release_valid = (release_valid || loop_release_held_q) && slices_idle;
    assign loop_release_tag = loop_release_held_q ? loop_release_tag_q : release_tag;

    always_ff @(posedge clk) begin
        if (!reset_loops_n) begin
            loop_release_held_q <= 1'b0;
            loop_release_tag_q <= '0;
        end else begin
            loop_release_held_q <= (release_valid || loop_release_held_q) && !slices_idle;
            if (release_valid) begin
                loop_release_tag_q <= release_tag;
            end
        end
    end

    // TRACKING LOOPS
    spine_loops u_loops (
        .clk           (clk),
        .rst_n         (reset_loops_n),
        .scan_en       (scan_en),
        .open_valid    (open_valid),
        .open_tag      (open_tag),
        .trk_valid     (trk_in_valid),
        .trk_tag       (trk_in_tag),
        .trk_beam      (trk_in_beam),
        .trk_data      (trk_in_data),
        .release_valid (loop_release_valid),
        .release_tag   (loop_release_tag),
        .kt            (kt),
        .kf1           (kf1),
        .kf2           (kf2),
        .kd            (kd),
        .beam_valid    (loop_beam_valid),
        .beam_tag      (loop_beam_tag),
        .beam_index    (loop_beam_index),
        .beam_state    (loop_beam_state),
        .beam_theta    (beam_theta),
        .beam_tau      (beam_tau),
        .beam_nu       (beam_nu),
        .beam_cls      (beam_cls)
    );

    // LLR MERGE
    spine_llr u_llr (
        .clk          (clk),
        .rst_n        (reset_llr_n),
        .output_rst_n (reset_llr_output_n),
        .port_rst_n   (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .in_valid     (llr_in_valid),
        .in_data      (llr_in_data),
        .in_keep      (llr_in_keep),
        .in_last      (llr_in_last),
        .in_user      (llr_in_user),
        .credit       (llr_credit),
        .llr_tvalid   (llr_tvalid),
        .llr_tready   (llr_tready),
        .llr_tdata    (llr_tdata),
        .llr_tkeep    (llr_tkeep),
        .llr_tlast    (llr_tlast),
        .llr_tuser    (llr_tuser)
    );

    // ROUND-TRIP CHECK
    // From the cycle the last needed partial sum of a symbol sits in its input register to the cycle its
    // correction leaves the repeaters, at most 15 cycles may pass. The wait is kept apart from the
    // collection because the next symbol may open before the correction arrives. These registers feed
    // only the assertion.
    logic [3:0] check_needed;
    logic [3:0] check_hit;
    logic [3:0] check_arrived_q;
    logic       check_collect_q;
    logic       check_complete;
    logic       check_wait_q;
    logic [1:0] check_tag_q;
    logic [4:0] check_count_q;
    logic       check_corr;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            check_needed[s] = open_active[2 * s] | open_active[2 * s + 1];
            check_hit[s] = sum_in_valid[s] && sum_in_tag[s] == open_tag;
        end
    end

    assign check_complete = check_collect_q && ((check_arrived_q | check_hit | ~check_needed) == 4'hF);
    assign check_corr = slice_cpe_corr_valid[0];

    always_ff @(posedge clk) begin
        if (!reset_check_n) begin
            check_collect_q <= 1'b0;
            check_arrived_q <= '0;
        end else if (open_valid) begin
            check_collect_q <= |check_needed;
            check_arrived_q <= '0;
        end else if (check_complete || (check_corr && slice_cpe_corr_tag[0] == open_tag)) begin
            check_collect_q <= 1'b0;
        end else begin
            check_arrived_q <= check_arrived_q | check_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_check_n) begin
            check_wait_q <= 1'b0;
            check_tag_q <= '0;
            check_count_q <= '0;
        end else if (check_complete) begin
            check_wait_q <= 1'b1;
            check_tag_q <= open_tag;
            check_count_q <= 5'd1;
        end else if (check_wait_q) begin
            if (check_corr && slice_cpe_corr_tag[0] == check_tag_q) begin
                check_wait_q <= 1'b0;
            end else if (check_count_q != 5'd31) begin
                check_count_q <= check_count_q + 5'd1;
            end
        end
    end

    a_round_trip: assert property (@(posedge clk) disable iff (reset_check_n !== 1'b1) check_wait_q |-> check_count_q <= 5'd15)
        else $error("CPE correction later than 15 cycles after the last needed partial sum");

    // READIES AFTER A CORE RESET
    // No beam command or RE beat is taken before the automatic commit has reached the spine and the slices.
    a_ready_after_commit: assert property (@(posedge clk) disable iff (reset_check_n !== 1'b1)
        (beam_ready || (|re_ready)) |-> $past(configured))
        else $error("pdcch_spine: a ready is high before the configuration has reached the slices");

endmodule
