// Symbol sequencer, configuration and beam-state banks, and CPE port registers of the slice.
module slice_ctrl
  import pdcch_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 port_rst_n,        // reset pin ahead of the slice's reset flop
    input  logic                 scan_en,

    // SYMBOL COMMAND
    input  logic                 sym_valid,
    input  sym_cmd_t             sym_data,
    output logic                 sym_ready,

    // BEAM STATE
    input  logic                 beam_valid,
    input  logic [1:0]           beam_tag,
    input  logic [2:0]           beam_index,
    input  beam_state_t          beam_state,

    // CPE PORTS
    output logic                 cpe_sum_valid,
    output logic [1:0]           cpe_sum_tag,
    output logic [3:0][47:0]     cpe_sum,
    input  logic                 cpe_corr_valid,
    input  logic [1:0]           cpe_corr_tag,
    input  logic [1:0][15:0]     cpe_corr_phase,

    // CONFIGURATION AND STATUS PORTS
    input  logic                 cfg_wr,
    input  logic [3:0]           cfg_addr,
    input  logic [31:0]          cfg_wdata,
    output logic                 cfg_stat_valid,
    output logic [1:0]           cfg_stat_addr,
    output logic [31:0]          cfg_stat_data,

    // SYMBOL STATE TO THE UNITS
    output logic                 sym_start,
    output sym_cmd_t             cur_cmd,
    output carrier_setup_t [1:0] cur_setup,
    output logic [1:0]           cur_active,
    output logic [1:0][2:0]      enable_changed,
    output beam_state_t [7:0]    cur_beam,
    output logic [1:0][15:0]     phi,
    output logic [4:0]           llr_shift,

    // READER
    output logic                 pilot_go,
    output logic                 full_go,
    output logic                 corr_waiting,
    input  logic                 pilot_done,
    input  logic                 full_done,
    input  logic                 mismatch,

    // CHANNEL ESTIMATOR
    output logic                 next_valid,
    output sym_cmd_t             next_cmd,
    output logic [1:0][15:0]     next_nid,
    input  logic                 dmrs_ready,
    input  logic                 sums_done,
    input  logic [3:0][47:0]     sums,
    input  logic                 noise_done,
    input  logic [1:0][23:0]     noise,

    // TRACKER AND COMBINER
    output logic                 report_go,
    input  logic                 tracker_done,
    input  logic                 llr_done
);

    typedef enum logic [2:0] {
        S_IDLE,
        S_PILOT,
        S_WAIT,
        S_FULL,
        S_STATUS,
        S_DRAIN
    } state_t;

    localparam logic [4:0] SHIFT_RESET = 5'd12;

    function automatic logic coreset_covers(input logic enable, input logic [3:0] first,
                                            input logic [1:0] duration, input logic [3:0] symbol);
        logic [4:0] end_symbol;
        end_symbol = {1'b0, first} + {3'b000, duration};
        return enable && (duration != 2'd0) && (symbol >= first) && ({1'b0, symbol} < end_symbol);
    endfunction

    function automatic logic carrier_is_active(input carrier_setup_t setup, input logic [3:0] symbol);
        logic covered;
        covered = 1'b0;
        for (int j = 0; j < CORESETS; j++) begin
            covered = covered | coreset_covers(setup.coreset[j].enable, setup.coreset[j].first,
                                               setup.coreset[j].duration, symbol);
        end
        return setup.carrier.enable && (setup.carrier.groups != 4'd0) &&
               (setup.carrier.groups <= 4'(MAX_GROUPS)) && covered;
    endfunction

    state_t state;

    // PENDING COMMAND
    logic     pending_valid;
    sym_cmd_t pending_cmd;
    logic     start_fire;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= sym_valid | (pending_valid & ~start_fire);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_cmd <= '0;
        end else if (sym_valid) begin
            pending_cmd          <= sym_data;
            pending_cmd.reserved <= '0;
        end
    end

    always_ff @(posedge clk) begin
        sym_ready <= port_rst_n & rst_n & ~(sym_valid | (pending_valid & ~start_fire));
    end

    assign next_valid = pending_valid;
    assign next_cmd   = pending_cmd;

    // STAGING CONFIGURATION
    carrier_setup_t [1:0] staged;
    logic [4:0]           staged_shift;
    coreset_cfg_t         wdata_coreset;
    carrier_cfg_t         wdata_carrier;

    assign wdata_coreset = '{beam:     cfg_wdata[17:15],
                             first:    cfg_wdata[14:11],
                             duration: cfg_wdata[10:9],
                             groups:   cfg_wdata[8:5],
                             start:    cfg_wdata[4:1],
                             enable:   cfg_wdata[0]};
    assign wdata_carrier = '{nid:    cfg_wdata[31:16],
                             groups: cfg_wdata[7:4],
                             enable: cfg_wdata[0]};

    for (genvar c = 0; c < 2; c++) begin : g_stage_carrier
        logic         carrier_clk;
        carrier_cfg_t carrier_q;

        clock_gate u_cg_carrier (
            .clk         (clk),
            .enable      ((cfg_wr && cfg_addr == 4'(4 * c)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (carrier_clk)
        );

        always_ff @(posedge carrier_clk) begin
            if (!rst_n) begin
                carrier_q <= '0;
            end else begin
                carrier_q <= wdata_carrier;
            end
        end

        assign staged[c].carrier = carrier_q;

        for (genvar j = 0; j < CORESETS; j++) begin : g_stage_coreset
            logic         coreset_clk;
            coreset_cfg_t coreset_q;

            clock_gate u_cg_coreset (
                .clk         (clk),
                .enable      ((cfg_wr && cfg_addr == 4'(4 * c + 1 + j)) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (coreset_clk)
            );

            always_ff @(posedge coreset_clk) begin
                if (!rst_n) begin
                    coreset_q <= '0;
                end else begin
                    coreset_q <= wdata_coreset;
                end
            end

            assign staged[c].coreset[j] = coreset_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_shift <= SHIFT_RESET;
        end else if (cfg_wr && cfg_addr == 4'd8) begin
            staged_shift <= cfg_wdata[4:0];
        end
    end

    // ACTIVE CONFIGURATION
    carrier_setup_t [1:0] setup_next;
    logic [1:0]           active_next;
    logic                 apply_now;
    logic                 active_clk;

    assign apply_now  = start_fire & pending_cmd.apply;
    assign setup_next = pending_cmd.apply ? staged : cur_setup;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            active_next[c] = carrier_is_active(setup_next[c], pending_cmd.symbol);
            next_nid[c]    = setup_next[c].carrier.nid;
        end
    end

    clock_gate u_cg_active (
        .clk         (clk),
        .enable      (apply_now || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (!rst_n) begin
            cur_setup <= '0;
            llr_shift <= SHIFT_RESET;
        end else begin
            cur_setup <= staged;
            llr_shift <= staged_shift;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sym_start      <= 1'b0;
            cur_cmd        <= '0;
            cur_active     <= '0;
            enable_changed <= '0;
        end else begin
            sym_start <= start_fire;
            if (start_fire) begin
                cur_cmd    <= pending_cmd;
                cur_active <= active_next;
                for (int c = 0; c < 2; c++) begin
                    for (int j = 0; j < CORESETS; j++) begin
                        enable_changed[c][j] <= apply_now &
                            (staged[c].coreset[j].enable ^ cur_setup[c].coreset[j].enable);
                    end
                end
            end
        end
    end

    // BEAM STATE BANKS
    // Writes go to the next bank, which is copied into the current bank when a
    // symbol starts. After reset the next bank holds zeros under tag 3, so that
    // the first symbol (tag 0) finds the state of its predecessor.
    beam_state_t [7:0] next_beam;
    logic              next_complete;
    logic [1:0]        next_tag;
    logic              bank_ready;
    logic              current_clk;

    for (genvar b = 0; b < BEAMS; b++) begin : g_next_beam
        logic        beam_clk;
        beam_state_t beam_q;

        clock_gate u_cg_beam (
            .clk         (clk),
            .enable      ((beam_valid && beam_index == 3'(b)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (beam_clk)
        );

        always_ff @(posedge beam_clk) begin
            if (!rst_n) begin
                beam_q <= '0;
            end else begin
                beam_q <= beam_state;
            end
        end

        assign next_beam[b] = beam_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_complete <= 1'b1;
            next_tag      <= 2'd3;
        end else if (beam_valid) begin
            next_complete <= (beam_index == 3'd7);
            next_tag      <= beam_tag;
        end else if (start_fire) begin
            next_complete <= 1'b0;
        end
    end

    assign bank_ready = next_complete && (next_tag == pending_cmd.tag - 2'd1);

    clock_gate u_cg_current (
        .clk         (clk),
        .enable      (start_fire || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
        if (!rst_n) begin
            cur_beam <= '0;
        end else begin
            cur_beam <= next_beam;
        end
    end

    // SEQUENCER
    logic       sums_seen;
    logic       tracker_seen;
    logic       pilot_seen;
    logic       full_seen;
    logic       llr_seen;
    logic       noise_seen;
    logic       corr_taken;
    logic       corr_accept;
    logic       sums_ready;
    logic [1:0] status_step;

    assign start_fire   = (state == S_IDLE) && pending_valid && bank_ready && dmrs_ready;
    assign sums_ready   = (sums_seen || sums_done) && (tracker_seen || tracker_done);
    assign report_go    = (state == S_PILOT) && sums_ready;
    assign pilot_go     = sym_start && (cur_active != 2'b00);
    assign full_go      = (state == S_WAIT) && corr_taken && pilot_seen;
    assign corr_waiting = (state == S_WAIT) && !corr_taken;
    assign corr_accept  = cpe_corr_valid && (cpe_corr_tag == cur_cmd.tag) && !corr_taken &&
                          ((state == S_PILOT) || (state == S_WAIT));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= S_IDLE;
            status_step <= 2'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (start_fire && active_next != 2'b00) begin
                        state <= S_PILOT;
                    end
                end
                S_PILOT: begin
                    if (sums_ready) begin
                        state <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    if (full_go) begin
                        state <= S_FULL;
                    end
                end
                S_FULL: begin
                    if ((llr_seen || llr_done) && (noise_seen || noise_done)) begin
                        state       <= S_STATUS;
                        status_step <= 2'd0;
                    end
                end
                S_STATUS: begin
                    status_step <= status_step + 2'd1;
                    if (status_step == 2'd2) begin
                        state <= (full_seen || full_done) ? S_IDLE : S_DRAIN;
                    end
                end
                S_DRAIN: begin
                    if (full_seen || full_done) begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start_fire) begin
            sums_seen    <= 1'b0;
            tracker_seen <= 1'b0;
            pilot_seen   <= 1'b0;
            full_seen    <= 1'b0;
            llr_seen     <= 1'b0;
            noise_seen   <= 1'b0;
            corr_taken   <= 1'b0;
        end else begin
            sums_seen    <= sums_seen | (sums_done & (state == S_PILOT));
            tracker_seen <= tracker_seen | (tracker_done & (state == S_PILOT));
            pilot_seen   <= pilot_seen | pilot_done;
            full_seen    <= full_seen | full_done;
            llr_seen     <= llr_seen | llr_done;
            noise_seen   <= noise_seen | noise_done;
            corr_taken   <= corr_taken | corr_accept;
        end
    end

    // CPE PARTIAL SUMS
    logic sums_clk;

    clock_gate u_cg_sums (
        .clk         (clk),
        .enable      ((sums_done && state == S_PILOT) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sums_clk)
    );

    always_ff @(posedge sums_clk) begin
        if (!rst_n) begin
            cpe_sum <= '0;
        end else begin
            cpe_sum <= sums;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cpe_sum_valid <= 1'b0;
            cpe_sum_tag   <= 2'd0;
        end else begin
            cpe_sum_valid <= report_go;
            if (report_go) begin
                cpe_sum_tag <= cur_cmd.tag;
            end
        end
    end

    // CPE CORRECTION
    // The distribution register is loaded as soon as the correction arrives,
    // even while the pilot pass still runs, because the derotator applies phi
    // to full-pass beats only.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phi <= '0;
        end else if (corr_accept) begin
            phi <= cpe_corr_phase;
        end
    end

    // STATUS WORDS
    logic [1:0][23:0] noise_q;
    logic             noise_clk;

    clock_gate u_cg_noise (
        .clk         (clk),
        .enable      (noise_done || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (noise_clk)
    );

    always_ff @(posedge noise_clk) begin
        if (!rst_n) begin
            noise_q <= '0;
        end else begin
            noise_q <= noise;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_stat_valid <= 1'b0;
            cfg_stat_addr  <= 2'd0;
            cfg_stat_data  <= '0;
        end else begin
            cfg_stat_valid <= 1'b0;
            if (state == S_STATUS) begin
                cfg_stat_addr <= status_step;
                if (status_step == 2'd2) begin
                    cfg_stat_valid <= 1'b1;
                    cfg_stat_data  <= {31'd0, mismatch};
                end else begin
                    cfg_stat_valid <= cur_active[status_step[0]];
                    cfg_stat_data  <= {8'd0, noise_q[status_step[0]]};
                end
            end
        end
    end

    // CHECKS
    a_one_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        sym_valid |-> !pending_valid || start_fire)
        else $error("symbol command arrived while one is pending");

    a_sums_to_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (state == S_PILOT) && sums_done && (tracker_seen || tracker_done) |=> cpe_sum_valid)
        else $error("partial sums took more than one cycle to reach the port");

    // BEAM STATE OF THE PREVIOUS SYMBOL
    // Every RE of a symbol uses the beam state that the loops made from the symbol before it.
    a_beam_state_age: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        start_fire |-> next_complete && next_tag == pending_cmd.tag - 2'd1)
        else $error("slice_ctrl: a symbol starts on beam state that is not the previous symbol's");

    // CORRECTION TAGS
    // The spine releases a symbol only after the previous one, and a slice starts a symbol only after that
    // symbol's beam state, which comes later than the previous correction, so a waiting slice never sees
    // another symbol's correction.
    a_corr_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        cpe_corr_valid && ((state == S_PILOT) || (state == S_WAIT)) |-> cpe_corr_tag == cur_cmd.tag)
        else $error("slice_ctrl: another symbol's correction while the slice waits for its own");

endmodule
