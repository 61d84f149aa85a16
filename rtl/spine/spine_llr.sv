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

    reset_sync #(
        .STAGES (CORE_RESET_STAGES)
    ) u_port_reset_sync (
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
    // is not stored in the FIFOs.
    typedef struct packed {
        logic [10:0]  user_high;             // coreset, reg, half
        logic         user_carrier;          // carrier within the slice
        logic         last;
        logic [127:0] data;
    } beat_t;

    // SLICE FIFOS
    beat_t [SLICES-1:0] head;
    logic  [SLICES-1:0] not_empty;
    logic  [SLICES-1:0] not_empty_next;
    logic  [SLICES-1:0] pop;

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
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .push           (push_valid_q),
            .push_entry     (push_beat_q),
            .pop            (pop[s]),
            .head           (head[s]),
            .not_empty      (not_empty[s]),
            .not_empty_next (not_empty_next[s])
        );
    end

    // ROUND-ROBIN BY BEAT
    // The grant is formed a cycle ahead from the next FIFO occupancy and the next last grant, so that the
    // read select of the 141-bit beat starts from a register.
    logic [1:0] last_grant;
    logic [1:0] grant;
    logic [1:0] grant_next;
    logic [3:0] grant_select;                // one-hot copy of grant for the beat select
    logic       load;
    logic       pair_full;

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

    // A beat moves to the output pair whenever the pair has a free entry at the start of the cycle. This
    // decision and the grant never see tready, so the FIFO pops and the entry loads start from registers.
    assign load = |not_empty && !pair_full;

    always_comb begin
        pop = '0;
        pop[grant] = load;
    end

    assign grant_next = round_robin(not_empty_next, load ? grant : last_grant);

    // BEAT SELECT
    beat_t granted;

    always_comb begin
        granted = '0;
        for (int s = 0; s < SLICES; s++) begin
            granted = granted | (grant_select[s] ? head[s] : '0);
        end
    end

    // OUTPUT PAIR
    // Two entries are written and read in turn. Their clock gates open on load and the write pointer only,
    // so tready reaches just the valid flags and the read selects, and each port is a register behind a
    // 2:1 mux. Entry 0 and the read selects clear in reset, which keeps every output low.
    typedef struct packed {
        logic [13:0]  user;
        logic         last;
        logic [15:0]  keep;
        logic [127:0] data;
    } output_beat_t;

    // The read select is kept in sixteen copies, each for about ten outputs, so that no buffer tree sits
    // between the select and the pins. Every output bit has its own entry bits for the same reason.
    localparam int OUTPUT_WIDTH = $bits(output_beat_t);
    localparam int SELECT_COPIES = 16;

    output_beat_t [1:0]       pair;
    output_beat_t             pair_in;
    logic                     write_select;
    logic [SELECT_COPIES-1:0] read_select;
    logic                     take;

    assign pair_in = '{
        user:      {granted.user_high, grant, granted.user_carrier},
        last:      granted.last,
        keep:      granted.user_high[10] ? 16'h0003 : 16'hffff,
        data:      granted.data
    };

    for (genvar e = 0; e < 2; e++) begin : g_pair
        logic         pair_clk;
        output_beat_t entry;

        clock_gate u_pair_gate (
            .clk         (clk),
            .enable      ((load && write_select == 1'(e)) || (e == 0 && !output_rst_n)),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        if (e == 0) begin : g_reset
            always_ff @(posedge pair_clk) begin
                if (!output_rst_n) begin
                    entry <= '0;
                end else begin
                    entry <= pair_in;
                end
            end
        end else begin : g_plain
            always_ff @(posedge pair_clk) begin
                entry <= pair_in;
            end
        end

        assign pair[e] = entry;
    end

    output_beat_t shown;

    for (genvar b = 0; b < OUTPUT_WIDTH; b++) begin : g_shown
        assign shown[b] = read_select[b * SELECT_COPIES / OUTPUT_WIDTH] ? pair[1][b] : pair[0][b];
    end

    assign llr_tdata = shown.data;
    assign llr_tkeep = shown.keep;
    assign llr_tlast = shown.last;
    assign llr_tuser = {2'b00, shown.user};

    // PAIR CONTROL
    // beat_valid marks one entry or two, pair_full marks two.
    assign take = beat_valid && tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_grant   <= 2'd3;
            grant        <= 2'd3;
            grant_select <= 4'b1000;
            credit       <= '0;
            write_select <= 1'b0;
        end else begin
            credit       <= pop;
            grant        <= grant_next;
            grant_select <= 4'd1 << grant_next;
            if (load) begin
                last_grant   <= grant;
                write_select <= !write_select;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid  <= 1'b0;
            pair_full   <= 1'b0;
            read_select <= '0;
        end else begin
            if (load && !take) begin
                beat_valid <= 1'b1;
                pair_full  <= beat_valid;
            end else if (take && !load) begin
                beat_valid <= pair_full;
                pair_full  <= 1'b0;
            end
            if (take) begin
                read_select <= ~read_select;
            end
        end
    end

    // ASSERTIONS
    a_grant_ahead : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant == round_robin(not_empty, last_grant))
        else $error("spine_llr: registered grant differs from the round-robin choice");

    a_pair_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load && beat_valid |-> write_select != read_select[0])
        else $error("spine_llr: a beat was written over the entry on the port");

    for (genvar s = 0; s < SLICES; s++) begin : g_check
        a_keep_by_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
            in_valid[s] |-> in_keep[s] == (in_user[s][13] ? 16'h0003 : 16'hffff))
            else $error("spine_llr: keep of slice %0d does not match the half bit", s);
    end

endmodule
