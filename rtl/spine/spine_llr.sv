// Merges the four slices' LLR beats round-robin onto the AXI4-Stream output and returns their credits.
module spine_llr
    import pdcch_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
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
    logic  [SLICES-1:0] pop;

    for (genvar s = 0; s < SLICES; s++) begin : g_fifo
        beat_t beat_in;

        assign beat_in = '{
            user_high:    in_user[s][13:3],
            user_carrier: in_user[s][0],
            last:         in_last[s],
            data:         in_data[s]
        };

        spine_llr_fifo #(
            .WIDTH ($bits(beat_t)),
            .DEPTH (LLR_CREDITS)
        ) u_fifo (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .push       (in_valid[s]),
            .push_entry (beat_in),
            .pop        (pop[s]),
            .head       (head[s]),
            .not_empty  (not_empty[s])
        );
    end

    // ROUND-ROBIN BY BEAT
    logic [1:0] last_grant;
    logic [1:0] grant;
    logic       load;

    // nearest non-empty slice after the last grant
    always_comb begin
        grant = last_grant;
        for (int k = SLICES; k >= 1; k--) begin
            if (not_empty[2'(last_grant + 2'(k))]) begin
                grant = 2'(last_grant + 2'(k));
            end
        end
    end

    // The output register takes a new beat whenever it is empty or being
    // taken. Both outcomes are formed ahead of tready, which arrives late from
    // the port and only selects between them.
    logic [3:0] pop_when_ready;
    logic [3:0] pop_when_held;

    always_comb begin
        pop_when_ready = '0;
        pop_when_ready[grant] = |not_empty;
        pop_when_held = llr_tvalid ? 4'd0 : pop_when_ready;
    end

    assign pop = llr_tready ? pop_when_ready : pop_when_held;
    assign load = |pop;

    // OUTPUT REGISTER
    // The beat registers load through a clock gate, so that the late tready
    // reaches only the gate enable and a few control flops, and the FIFO read
    // mux drives the data inputs directly.
    logic        beat_clk;
    logic [13:0] user_low;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        if (!rst_n) begin
            llr_tdata <= '0;
            llr_tkeep <= '0;
            llr_tlast <= 1'b0;
            user_low  <= '0;
        end else begin
            llr_tdata <= head[grant].data;
            llr_tkeep <= head[grant].user_high[10] ? 16'h0003 : 16'hffff;
            llr_tlast <= head[grant].last;
            user_low  <= {head[grant].user_high, grant, head[grant].user_carrier};
        end
    end

    assign llr_tuser = {2'b00, user_low};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_grant <= 2'd3;
            llr_tvalid <= 1'b0;
            credit     <= '0;
        end else begin
            credit <= pop;
            if (load) begin
                last_grant <= grant;
                llr_tvalid <= 1'b1;
            end else if (llr_tready) begin
                llr_tvalid <= 1'b0;
            end
        end
    end

    // ASSERTIONS
    for (genvar s = 0; s < SLICES; s++) begin : g_check
        a_keep_by_half : assert property (@(posedge clk) disable iff (!rst_n)
            in_valid[s] |-> in_keep[s] == (in_user[s][13] ? 16'h0003 : 16'hffff))
            else $error("spine_llr: keep of slice %0d does not match the half bit", s);
    end

endmodule
