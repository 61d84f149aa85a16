// Reset synchronizer that asserts at once and releases after STAGES clock edges.
module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic [STAGES-1:0] stage;

    // The only asynchronous reset in the design, so that the reset reaches
    // every flop before the clock is running. Every stage is cleared, so even
    // a pulse shorter than a cycle holds the output low for STAGES edges.
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[STAGES-2:0], 1'b1};
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
