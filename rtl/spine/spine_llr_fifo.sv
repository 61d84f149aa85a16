// Flip-flop FIFO for one slice's LLR beats, written only against returned credits.
module spine_llr_fifo #(
    parameter int WIDTH = 141,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             push,
    input  logic [WIDTH-1:0] push_entry,

    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             not_empty,
    output logic             not_empty_next      // not_empty of the next cycle, for the grant ahead
);

    localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    // POINTERS
    // The read pointer is one-hot, so that each of its flops selects one entry for the head directly.
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [DEPTH-1:0]         read_select;
    logic [COUNT_WIDTH-1:0]   count;
    logic [COUNT_WIDTH-1:0]   count_next;
    logic                     write;
    logic                     not_empty_q;  // the merge's grant starts from it, so it is a register of its own

    function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
        return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
    endfunction

    assign write = push && count != COUNT_WIDTH'(DEPTH);
    assign count_next = count + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop);
    // Written without the count's adder, because the merge's grant for the next cycle starts from it.
    assign not_empty_next = write || (count > COUNT_WIDTH'(1)) || (not_empty_q && !pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_select   <= DEPTH'(1);
            count         <= '0;
            not_empty_q   <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= advance(write_pointer);
            end
            if (pop) begin
                read_select <= (read_select << 1) | (read_select >> (DEPTH - 1));
            end
            count <= count_next;
            not_empty_q <= not_empty_next;
        end
    end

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

    always_comb begin
        head = '0;
        for (int e = 0; e < DEPTH; e++) begin
            head = head | (read_select[e] ? storage[e] : '0);
        end
    end

    // ASSERTIONS
    a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count != COUNT_WIDTH'(DEPTH))
        else $error("spine_llr_fifo: beat sent without a credit");

    a_one_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(read_select))
        else $error("spine_llr_fifo: read pointer is not one-hot");

    a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> not_empty)
        else $error("spine_llr_fifo: pop from an empty FIFO");

endmodule
