// Register bank in the pclk domain, with the pclk side of the commit and status crossings.
module spine_regs_bank
    import pdcch_pkg::*;
(
    input  logic                 pclk,
    input  logic                 reset_n,          // synchronized presetn
    input  logic                 config_reset_n,   // the same, three pclk cycles later
    input  logic                 scan_en,

    // APB access
    input  logic [11:0]          paddr,
    input  logic [31:0]          pwdata,
    input  logic                 write,
    output logic [31:0]          read_data,
    output logic                 read_error,

    // Commit crossing
    output logic                 commit_request,
    input  logic                 commit_ack,       // clk domain
    input  logic                 commit_armed,     // clk domain
    input  logic                 core_configured,  // clk domain
    output carrier_setup_t [7:0] setup,
    output logic [15:0]          cpe_timeout,
    output logic [4:0]           llr_shift,
    output logic [15:0]          loop_gain,

    // Status crossing
    input  logic                 status_request,   // clk domain
    output logic                 status_ack,
    input  logic [3:0]           snap_mismatch,
    input  logic [7:0]           snap_timeout,
    input  logic [31:0]          snap_symbols,
    input  logic [7:0][23:0]     snap_noise,
    input  logic [7:0][15:0]     snap_theta,
    input  logic [7:0][15:0]     snap_tau,
    input  logic [7:0][15:0]     snap_nu,
    input  logic [7:0][1:0]      snap_cls
);

    localparam logic [31:0] ID_VALUE = 32'h5044_4343;

    // ADDRESS DECODE
    logic       aligned;
    logic       in_general;
    logic       in_carriers;
    logic       in_noise;
    logic       in_beams;
    logic [2:0] general_index;
    logic [2:0] carrier_index;
    logic [1:0] carrier_word;
    logic [2:0] noise_index;
    logic [2:0] beam_index;
    logic       beam_half;

    assign aligned = paddr[1:0] == 2'b00;
    assign general_index = paddr[4:2];
    assign in_general = aligned && paddr[11:5] == 7'h00 && general_index <= 3'd6;
    assign in_carriers = aligned && paddr[11:7] == 5'b00010;
    assign in_noise = aligned && paddr[11:5] == 7'b0001100;
    assign in_beams = aligned && paddr[11:6] == 6'b001000;
    assign carrier_index = paddr[6:4];
    assign carrier_word = paddr[3:2];
    assign noise_index = paddr[4:2];
    assign beam_index = paddr[5:3];
    assign beam_half = paddr[2];

    logic write_commit;
    logic write_status;
    logic write_timeout;
    logic write_shift;
    logic write_gain;

    assign write_commit = write && in_general && general_index == 3'd1;
    assign write_status = write && in_general && general_index == 3'd2;
    assign write_timeout = write && in_general && general_index == 3'd3;
    assign write_shift = write && in_general && general_index == 3'd4;
    assign write_gain = write && in_general && general_index == 3'd5;

    // CONFIGURATION REGISTERS
    // These clear on the delayed reset, so that a capture already under way still sees the old values.
    carrier_cfg_t carrier_q [8];
    coreset_cfg_t coreset_q [8][3];
    logic [15:0]  timeout_q;
    logic [4:0]   shift_q;
    logic [15:0]  gain_q;

    for (genvar c = 0; c < 8; c++) begin : g_carrier
        logic         carrier_clk;
        logic         carrier_write;
        carrier_cfg_t carrier_value_q;

        assign carrier_write = write && in_carriers && carrier_index == 3'(c) && carrier_word == 2'd0;

        clock_gate u_carrier_gate (
            .clk         (pclk),
            .enable      (carrier_write | ~config_reset_n),
            .test_enable (scan_en),
            .gated_clk   (carrier_clk)
        );

        always_ff @(posedge carrier_clk) begin
            if (!config_reset_n) begin
                carrier_value_q <= '0;
            end else begin
                carrier_value_q <= '{nid: pwdata[31:16], groups: pwdata[7:4], enable: pwdata[0]};
            end
        end

        assign carrier_q[c] = carrier_value_q;

        for (genvar j = 0; j < 3; j++) begin : g_coreset
            logic         coreset_clk;
            logic         coreset_write;
            coreset_cfg_t coreset_value_q;

            assign coreset_write = write && in_carriers && carrier_index == 3'(c) && carrier_word == 2'(j + 1);

            clock_gate u_coreset_gate (
                .clk         (pclk),
                .enable      (coreset_write | ~config_reset_n),
                .test_enable (scan_en),
                .gated_clk   (coreset_clk)
            );

            always_ff @(posedge coreset_clk) begin
                if (!config_reset_n) begin
                    coreset_value_q <= '0;
                end else begin
                    coreset_value_q <= pwdata[17:0];
                end
            end

            assign coreset_q[c][j] = coreset_value_q;
        end
    end

    always_ff @(posedge pclk) begin
        if (!config_reset_n) begin
            timeout_q <= 16'd1024;
            shift_q <= 5'd12;
            gain_q <= 16'h2312;
        end else begin
            if (write_timeout) begin
                timeout_q <= pwdata[15:0];
            end
            if (write_shift) begin
                shift_q <= pwdata[4:0];
            end
            if (write_gain) begin
                gain_q <= pwdata[15:0];
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            setup[c].carrier = carrier_q[c];
            for (int j = 0; j < 3; j++) begin
                setup[c].coreset[j] = coreset_q[c][j];
            end
        end
    end

    assign cpe_timeout = timeout_q;
    assign llr_shift = shift_q;
    assign loop_gain = gain_q;

    // COMMIT REQUEST
    typedef enum logic [1:0] {
        COMMIT_IDLE,
        COMMIT_REQUEST,
        COMMIT_RELEASE
    } commit_state_t;

    commit_state_t commit_state_q;
    logic          request_q;
    logic          pending_q;
    logic          ack_seen;
    logic          armed_seen;
    logic          configured_seen;
    logic          raise;

    sync_2ff u_ack_sync (
        .clk (pclk),
        .d   (commit_ack),
        .q   (ack_seen)
    );

    sync_2ff u_armed_sync (
        .clk (pclk),
        .d   (commit_armed),
        .q   (armed_seen)
    );

    sync_2ff u_configured_sync (
        .clk (pclk),
        .d   (core_configured),
        .q   (configured_seen)
    );

    // An unconfigured core asks for a commit of its own, as after a core reset. A core that was reset
    // while the request was up drops its armed flag, so the request is withdrawn and raised again.
    logic withdraw;

    assign raise = commit_state_q == COMMIT_IDLE && (pending_q || !configured_seen) && armed_seen && !ack_seen;
    assign withdraw = commit_state_q == COMMIT_REQUEST && !armed_seen;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            commit_state_q <= COMMIT_IDLE;
            request_q <= 1'b0;
            pending_q <= 1'b0;
        end else begin
            pending_q <= (write_commit && pwdata[0]) || (pending_q && !raise) || withdraw;
            case (commit_state_q)
                COMMIT_IDLE: begin
                    if (raise) begin
                        commit_state_q <= COMMIT_REQUEST;
                        request_q <= 1'b1;
                    end
                end
                COMMIT_REQUEST: begin
                    if (ack_seen || withdraw) begin
                        commit_state_q <= COMMIT_RELEASE;
                        request_q <= 1'b0;
                    end
                end
                default: begin
                    if (!ack_seen) begin
                        commit_state_q <= COMMIT_IDLE;
                    end
                end
            endcase
        end
    end

    // The request falls as soon as presetn asserts, not at the next pclk edge.
    assign commit_request = request_q & reset_n;

    logic commit_busy;
    assign commit_busy = pending_q || commit_state_q != COMMIT_IDLE;

    // STATUS SNAPSHOT
    logic status_seen;
    logic status_ack_q;
    logic capture;
    logic snapshot_clk;

    sync_2ff u_status_sync (
        .clk (pclk),
        .d   (status_request),
        .q   (status_seen)
    );

    assign capture = status_seen & ~status_ack_q;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            status_ack_q <= 1'b0;
        end else begin
            status_ack_q <= status_seen;
        end
    end

    assign status_ack = status_ack_q;

    clock_gate u_snapshot_gate (
        .clk         (pclk),
        .enable      (capture | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    logic [31:0]      symbols_q;
    logic [7:0][23:0] noise_q;
    logic [7:0][15:0] theta_q;
    logic [7:0][15:0] tau_q;
    logic [7:0][15:0] nu_q;
    logic [7:0][1:0]  cls_q;

    always_ff @(posedge snapshot_clk) begin
        if (!reset_n) begin
            symbols_q <= '0;
            noise_q <= '0;
            theta_q <= '0;
            tau_q <= '0;
            nu_q <= '0;
            cls_q <= '0;
        end else begin
            symbols_q <= snap_symbols;
            noise_q <= snap_noise;
            theta_q <= snap_theta;
            tau_q <= snap_tau;
            nu_q <= snap_nu;
            cls_q <= snap_cls;
        end
    end

    // STATUS EVENTS
    // A write of 1 and a new event in the same cycle leave the bit set.
    logic [3:0] mismatch_q;
    logic [7:0] timed_out_q;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            mismatch_q <= '0;
            timed_out_q <= '0;
        end else begin
            mismatch_q <= (mismatch_q & ~(write_status ? pwdata[3:0] : 4'h0)) | (capture ? snap_mismatch : 4'h0);
            timed_out_q <= (timed_out_q & ~(write_status ? pwdata[15:8] : 8'h00))
                         | (capture ? snap_timeout : 8'h00);
        end
    end

    // READ MUX
    always_comb begin
        read_data = '0;
        read_error = 1'b0;
        if (in_general) begin
            case (general_index)
                3'd0: read_data = ID_VALUE;
                3'd1: read_data = {30'd0, configured_seen, commit_busy};
                3'd2: read_data = {16'd0, timed_out_q, 4'd0, mismatch_q};
                3'd3: read_data = {16'd0, timeout_q};
                3'd4: read_data = {27'd0, shift_q};
                3'd5: read_data = {16'd0, gain_q};
                default: read_data = symbols_q;
            endcase
        end else if (in_carriers) begin
            if (carrier_word == 2'd0) begin
                read_data = {carrier_q[carrier_index].nid, 8'd0, carrier_q[carrier_index].groups, 3'd0,
                             carrier_q[carrier_index].enable};
            end else begin
                case (carrier_word)
                    2'd1: read_data = {14'd0, coreset_q[carrier_index][0]};
                    2'd2: read_data = {14'd0, coreset_q[carrier_index][1]};
                    default: read_data = {14'd0, coreset_q[carrier_index][2]};
                endcase
            end
        end else if (in_noise) begin
            read_data = {8'd0, noise_q[noise_index]};
        end else if (in_beams) begin
            if (beam_half) begin
                read_data = {14'd0, cls_q[beam_index], nu_q[beam_index]};
            end else begin
                read_data = {tau_q[beam_index], theta_q[beam_index]};
            end
        end else begin
            read_error = 1'b1;
        end
    end

endmodule
