// Merges the four slices' LLR beats round-robin onto the AXI4-Stream output and returns their credits.
module spine_llr
    import pdcch_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              output_rst_n,      // a copy of rst_n beside the output registers
    input  logic              port_rst_n,        // core reset port, for the output's own synchronizer
    input  logic              test_mode,
    input  logic              scan_en,

    input  logic [3:0]        in_valid,
    input  logic [3:0][127:0] in_data,
    input  logic [3:0][15:0]  in_keep,
    input  logic [3:0]        in_last,
    input  logic [3:0][15:0]  in_user,
    output logic [3:0]        credit,

    output logic              llr_tvalid,
    input  logic              llr_tready,
    output logic [127:0]      llr_tdata,
    output logic [15:0]       llr_tkeep,
    output logic              llr_tlast,
    output logic [15:0]       llr_tuser
);

    // PORT RESET
    // tvalid falls as reset asserts, from a synchronizer of its own by the port. tready is gated the same way,
    // so the merge never counts a beat that the port did not transfer.
    logic port_reset_n;
    logic beat_valid;
    logic tready;

    reset_sync u_port_reset_sync (
        .clk       (clk),
        .rst_in_n  (port_rst_n),
        .test_mode (test_mode),
        .rst_out_n (port_reset_n)
    );

    assign tready = llr_tready & port_reset_n;
    assign llr_tvalid = beat_valid & port_reset_n;

    localparam int SLICES = 4;

    // The slice leaves carrier bits 2:1 and bits 15:14 of the user field at
    // zero, so the FIFOs keep only bit 0 and bits 13:3. Keep follows from the
    // half bit (0xFFFF on the first beat of a REG, 0x0003 on the second) and
    // is not stored, which saves 960 flops.
    typedef struct packed {
        logic [10:0]  user_high;             // coreset, reg, half
        logic         user_carrier;          // carrier within the slice
        logic         last;
        logic [127:0] data;
    } beat_t;

    // SLICE FIFOS
    beat_t [SLICES-1:0] head;
    logic  [SLICES-1:0] not_empty;
    logic  [SLICES-1:0] not_empty_ready;
    logic  [SLICES-1:0] not_empty_held;
    logic  [SLICES-1:0] pop;
    logic  [SLICES-1:0] pop_when_ready;
    logic  [SLICES-1:0] pop_when_held;

    for (genvar s = 0; s < SLICES; s++) begin : g_fifo
        beat_t beat_in;
        beat_t push_beat_q;
        logic  push_valid_q;

        assign beat_in = '{
            user_high:    in_user[s][13:3],
            user_carrier: in_user[s][0],
            last:         in_last[s],
            data:         in_data[s]
        };

        // Push register by the FIFO. The beat registers beside the north slices are far from here, so the
        // beat takes one cycle for that wire and one to reach the entries. A beat in this register was sent
        // against a credit, so the FIFO always has room for it.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                push_valid_q <= 1'b0;
            end else begin
                push_valid_q <= in_valid[s];
            end
        end

        always_ff @(posedge clk) begin
            push_beat_q <= beat_in;
        end

        spine_llr_fifo #(
            .WIDTH ($bits(beat_t)),
            .DEPTH (LLR_CREDITS)
        ) u_fifo (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .push       (push_valid_q),
            .push_entry (push_beat_q),
            .pop_ready  (pop_when_ready[s]),
            .pop_held   (pop_when_held[s]),
            .ready      (tready),
            .head       (head[s]),
            .not_empty  (not_empty[s]),
            .not_empty_ready (not_empty_ready[s]),
            .not_empty_held  (not_empty_held[s])
        );
    end

    // ROUND-ROBIN BY BEAT
    // The grant is formed a cycle ahead from the next FIFO occupancy and the next last grant, so that the
    // read select of the 141-bit beat starts from a register.
    logic [1:0] last_grant;
    logic [1:0] grant;
    logic       load;
    logic [1:0] last_grant_ready;
    logic [1:0] last_grant_held;
    logic [1:0] grant_next;
    logic [3:0] grant_select;                // one-hot copy of grant for the beat select

    // nearest non-empty slice after the previous grant
    function automatic logic [1:0] round_robin(input logic [SLICES-1:0] occupied, input logic [1:0] previous);
        logic [1:0] chosen;
        chosen = previous;
        for (int k = SLICES; k >= 1; k--) begin
            if (occupied[2'(previous + 2'(k))]) begin
                chosen = 2'(previous + 2'(k));
            end
        end
        return chosen;
    endfunction

    // The output register takes a new beat whenever it is empty or being
    // taken. Both outcomes are formed ahead of tready, which arrives late from
    // the port and only selects between them.
    always_comb begin
        pop_when_ready = '0;
        pop_when_ready[grant] = |not_empty;
        pop_when_held = beat_valid ? 4'd0 : pop_when_ready;
    end

    assign pop = tready ? pop_when_ready : pop_when_held;
    assign load = tready ? |pop_when_ready : |pop_when_held;

    assign last_grant_ready = |pop_when_ready ? grant : last_grant;
    assign last_grant_held = |pop_when_held ? grant : last_grant;
    assign grant_next = tready ? round_robin(not_empty_ready, last_grant_ready)
                               : round_robin(not_empty_held, last_grant_held);

    // BEAT SELECT
    beat_t granted;

    always_comb begin
        granted = '0;
        for (int s = 0; s < SLICES; s++) begin
            granted = granted | (grant_select[s] ? head[s] : '0);
        end
    end

    // OUTPUT REGISTER
    // The beat registers load through a clock gate, so that the late tready
    // reaches only the gate enable and a few control flops, and the FIFO read
    // mux drives the data inputs directly.
    logic        beat_clk;
    logic [13:0] user_low;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (load || !output_rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        if (!output_rst_n) begin
            llr_tdata <= '0;
            llr_tkeep <= '0;
            llr_tlast <= 1'b0;
            user_low  <= '0;
        end else begin
            llr_tdata <= granted.data;
            llr_tkeep <= granted.user_high[10] ? 16'h0003 : 16'hffff;
            llr_tlast <= granted.last;
            user_low  <= {granted.user_high, grant, granted.user_carrier};
        end
    end

    assign llr_tuser = {2'b00, user_low};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_grant   <= 2'd3;
            grant        <= 2'd3;
            grant_select <= 4'b1000;
            beat_valid <= 1'b0;
            credit     <= '0;
        end else begin
            credit <= pop;
            grant  <= grant_next;
            grant_select <= 4'd1 << grant_next;
            if (load) begin
                last_grant <= grant;
                beat_valid <= 1'b1;
            end else if (tready) begin
                beat_valid <= 1'b0;
            end
        end
    end

    // ASSERTIONS
    a_grant_ahead : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant == round_robin(not_empty, last_grant))
        else $error("spine_llr: registered grant differs from the round-robin choice");

    for (genvar s = 0; s < SLICES; s++) begin : g_check
        a_keep_by_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
            in_valid[s] |-> in_keep[s] == (in_user[s][13] ? 16'h0003 : 16'hffff))
            else $error("spine_llr: keep of slice %0d does not match the half bit", s);
    end

endmodule
