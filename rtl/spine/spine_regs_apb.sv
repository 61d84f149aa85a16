// APB3 slave front end at the west channel mouth.
module spine_regs_apb (
    input  logic        pclk,
    input  logic        reset_n,       // synchronized presetn
    input  logic        live,          // every pclk register is out of reset
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    input  logic [31:0] read_data,
    input  logic        read_error,
    output logic        write
);

    logic        captured_q;
    logic [31:0] prdata_q;
    logic        pslverr_q;
    logic        complete;

    // HANDSHAKE
    // Read data is taken in the setup phase, or in any access cycle still waiting, so the access phase
    // only drives registers. A transfer that starts during reset completes once its data is taken.
    assign pready = captured_q & live;
    assign complete = psel & penable & pready;
    assign write = complete & pwrite;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            captured_q <= 1'b0;
        end else begin
            captured_q <= psel & ~complete;
        end
    end

    // READ DATA
    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            prdata_q <= '0;
            pslverr_q <= 1'b0;
        end else if (psel && !complete) begin
            prdata_q <= read_data;
            pslverr_q <= read_error;
        end
    end

    assign prdata = prdata_q;
    assign pslverr = pslverr_q & pready;

endmodule
