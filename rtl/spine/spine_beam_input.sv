// Beam command input register at the west channel mouth.
module spine_beam_input (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        port_rst_n,     // core reset port, asynchronous
    input  logic        test_mode,
    input  logic        configured,

    input  logic        beam_valid,
    output logic        beam_ready,
    input  logic [18:0] beam_data,      // panel, symbol and slot; the upper bits are ignored

    output logic        command_valid,
    output logic [18:0] command_data,
    output logic [13:0] command_symbols, // the command's symbol, one-hot; none for symbols 14 and 15
    input  logic        forward
);

    logic        valid_q;
    logic [18:0] data_q;
    logic [13:0] symbols_q;
    logic [13:0] symbols_in;
    logic        ready_q;
    logic        accept;
    logic        valid_next;

    // The ready has its own synchronizer here by the port, so that it falls as reset asserts.
    logic port_reset_n;

    reset_sync #(
        .STAGES (pdcch_pkg::CORE_RESET_STAGES)
    ) u_port_reset_sync (
        .clk       (clk),
        .rst_in_n  (port_rst_n),
        .test_mode (test_mode),
        .rst_out_n (port_reset_n)
    );

    assign beam_ready = ready_q & port_reset_n;
    assign accept = beam_valid & beam_ready;
    assign valid_next = accept || (valid_q && !forward);

    // The symbol is decoded here, so that the active-carrier lookup at the centre is a single AND-OR.
    always_comb begin
        for (int l = 0; l < 14; l++) begin
            symbols_in[l] = beam_data[11:8] == 4'(l);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
            ready_q <= 1'b0;
            data_q <= '0;
            symbols_q <= '0;
        end else begin
            valid_q <= valid_next;
            ready_q <= !valid_next && configured;
            if (accept) begin
                data_q <= beam_data;
                symbols_q <= symbols_in;
            end
        end
    end

    assign command_valid = valid_q;
    assign command_data = data_q;
    assign command_symbols = symbols_q;

    // CHECKS
    a_no_overwrite: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) accept |-> !valid_q)
        else $error("beam command accepted while the input register was full");

endmodule
