// Flip-flop FIFO for one slice's LLR beats, written only against returned credits.
module spine_llr_fifo #(
    parameter int WIDTH = 157,
    parameter int DEPTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             push,
    input  logic [WIDTH-1:0] push_entry,

    // The pop comes as two outcomes and the late port ready that selects between them.
    input  logic             pop_ready,
    input  logic             pop_held,
    input  logic             ready,
    output logic [WIDTH-1:0] head,
    output logic             not_empty,
    output logic             not_empty_ready,   // not_empty of the next cycle, for either outcome of ready
    output logic             not_empty_held
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    // POINTERS
    // Both next states are formed ahead of the ready, which only selects between them.
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic                     write;
    logic                     pop;
    logic [POINTER_WIDTH-1:0] read_pointer_ready;
    logic [POINTER_WIDTH-1:0] read_pointer_held;
    logic [POINTER_WIDTH:0]   count_ready;
    logic [POINTER_WIDTH:0]   count_held;

    assign write = push && count != (POINTER_WIDTH+1)'(DEPTH);
    assign pop = ready ? pop_ready : pop_held;

    assign read_pointer_ready = read_pointer + POINTER_WIDTH'(pop_ready);
    assign read_pointer_held = read_pointer + POINTER_WIDTH'(pop_held);
    assign count_ready = count + (POINTER_WIDTH+1)'(write) - (POINTER_WIDTH+1)'(pop_ready);
    assign count_held = count + (POINTER_WIDTH+1)'(write) - (POINTER_WIDTH+1)'(pop_held);

    // The merge's grant starts from not_empty, so it is kept as a register of its own.
    logic not_empty_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            not_empty_q   <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 1'b1;
            end
            read_pointer <= ready ? read_pointer_ready : read_pointer_held;
            count <= ready ? count_ready : count_held;
            not_empty_q <= ready ? not_empty_ready : not_empty_held;
        end
    end

    assign not_empty_ready = count_ready != '0;
    assign not_empty_held = count_held != '0;

    assign not_empty = not_empty_q;

    // STORAGE
    logic [WIDTH-1:0] storage [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write && write_pointer == POINTER_WIDTH'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= push_entry;
        end

        assign storage[e] = entry;
    end

    assign head = storage[read_pointer];

    // ASSERTIONS
    a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count != (POINTER_WIDTH+1)'(DEPTH))
        else $error("spine_llr_fifo: beat sent without a credit");

    a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> not_empty)
        else $error("spine_llr_fifo: pop from an empty FIFO");

endmodule
