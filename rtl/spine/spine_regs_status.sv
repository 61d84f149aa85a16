// Core side of the status crossing: event and noise collection, and the snapshot sent to pclk.
module spine_regs_status (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_en,

    // Status words from the slices, registered beside them
    input  logic [3:0]          stat_valid,
    input  logic [3:0][1:0]     stat_addr,
    input  logic [3:0][31:0]    stat_data,

    // Round-trip releases and beam state
    input  logic                release_valid,
    input  logic [7:0]          release_missing,
    input  logic [7:0][15:0]    beam_theta,
    input  logic [7:0][15:0]    beam_tau,
    input  logic [7:0][15:0]    beam_nu,
    input  logic [7:0][1:0]     beam_cls,

    // Crossing to the pclk side
    output logic                status_request,
    input  logic                status_ack,       // pclk domain
    output logic [3:0]          snap_mismatch,
    output logic [7:0]          snap_timeout,
    output logic [31:0]         snap_symbols,
    output logic [7:0][23:0]    snap_noise,
    output logic [7:0][15:0]    snap_theta,
    output logic [7:0][15:0]    snap_tau,
    output logic [7:0][15:0]    snap_nu,
    output logic [7:0][1:0]     snap_cls
);

    // EVENTS
    logic [3:0] mismatch_event;
    logic [7:0] timeout_event;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            mismatch_event[s] = stat_valid[s] && stat_addr[s] == 2'd2 && stat_data[s][0];
        end
    end

    assign timeout_event = release_valid ? release_missing : 8'h00;

    // SYMBOL COUNT
    logic [31:0] symbols_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            symbols_q <= '0;
        end else if (release_valid) begin
            symbols_q <= symbols_q + 32'd1;
        end
    end

    // NOISE
    // Slice s reports its carriers as 0 and 1, which are carriers 2s and 2s+1 here.
    logic [23:0] noise_q [8];

    for (genvar c = 0; c < 8; c++) begin : g_noise
        logic        noise_clk;
        logic        noise_load;
        logic [23:0] noise_value_q;

        assign noise_load = stat_valid[c / 2] && stat_addr[c / 2] == 2'(c % 2);

        clock_gate u_noise_gate (
            .clk         (clk),
            .enable      (noise_load | ~reset_n),
            .test_enable (scan_en),
            .gated_clk   (noise_clk)
        );

        always_ff @(posedge noise_clk) begin
            if (!reset_n) begin
                noise_value_q <= '0;
            end else begin
                noise_value_q <= stat_data[c / 2][23:0];
            end
        end

        assign noise_q[c] = noise_value_q;
    end

    // HANDSHAKE
    // A new snapshot is loaded whenever the previous one has been taken and the acknowledge has fallen.
    logic request_q;
    logic ack_seen;
    logic load;

    sync_2ff u_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (ack_seen)
    );

    assign load = !request_q && !ack_seen;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= load || (request_q && !ack_seen);
        end
    end

    assign status_request = request_q;

    // Events wait here until a snapshot carries them, so none is lost between two handshakes.
    logic [3:0] mismatch_q;
    logic [7:0] timeout_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            mismatch_q <= '0;
            timeout_q <= '0;
        end else if (load) begin
            mismatch_q <= '0;
            timeout_q <= '0;
        end else begin
            mismatch_q <= mismatch_q | mismatch_event;
            timeout_q <= timeout_q | timeout_event;
        end
    end

    // SNAPSHOT
    // No reset here: the first load follows the reset at once, and the pclk side takes a snapshot only
    // after a request, which always follows a load.
    logic snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snap_mismatch <= mismatch_q | mismatch_event;
        snap_timeout <= timeout_q | timeout_event;
        snap_symbols <= symbols_q;
        for (int c = 0; c < 8; c++) begin
            snap_noise[c] <= noise_q[c];
        end
        snap_theta <= beam_theta;
        snap_tau <= beam_tau;
        snap_nu <= beam_nu;
        snap_cls <= beam_cls;
    end

endmodule
