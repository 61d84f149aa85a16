// Beam command input register at the west channel mouth.
module spine_beam_input (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        core_reset_n,   // synchronizer output, closes the ready as reset asserts
    input  logic        configured,

    input  logic        beam_valid,
    output logic        beam_ready,
    input  logic [18:0] beam_data,      // panel, symbol and slot; the upper bits are ignored

    output logic        command_valid,
    output logic [18:0] command_data,
    input  logic        forward
);

    logic        valid_q;
    logic [18:0] data_q;
    logic        ready_q;
    logic        accept;
    logic        valid_next;

    assign beam_ready = ready_q & core_reset_n;
    assign accept = beam_valid & beam_ready;
    assign valid_next = accept || (valid_q && !forward);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
            ready_q <= 1'b0;
            data_q <= '0;
        end else begin
            valid_q <= valid_next;
            ready_q <= !valid_next && configured;
            if (accept) begin
                data_q <= beam_data;
            end
        end
    end

    assign command_valid = valid_q;
    assign command_data = data_q;

    // CHECKS
    a_no_overwrite: assert property (@(posedge clk) disable iff (!reset_n) accept |-> !valid_q)
        else $error("beam command accepted while the input register was full");

endmodule
