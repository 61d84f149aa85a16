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

    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             not_empty
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    // POINTERS
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic                     write;

    assign write = push && count != (POINTER_WIDTH+1)'(DEPTH);
    assign not_empty = count != '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + (POINTER_WIDTH+1)'(write) - (POINTER_WIDTH+1)'(pop);
        end
    end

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
    a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> count != (POINTER_WIDTH+1)'(DEPTH))
        else $error("spine_llr_fifo: beat sent without a credit");

    a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> not_empty)
        else $error("spine_llr_fifo: pop from an empty FIFO");

endmodule
