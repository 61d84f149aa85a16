// Per-RB channel history of both carriers in eight single-port memories.
module slice_chest_history
  import pdcch_pkg::*;
#(
    parameter int NQ = 2                               // estimation lanes
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,

    // READ OF ONE RB FROM BOTH PORTS OF A PANEL
    input  logic                           read,
    input  logic                           read_carrier,
    input  logic                           read_panel,
    input  logic [7:0]                     read_addr,
    input  logic [1:0]                     read_counted,   // bit 0: H1 counted valid, bit 1: H2

    // WRITE OF ONE RB, ONE PORT PER LANE
    input  logic [NQ-1:0]                  write,
    input  logic                           write_carrier,
    input  logic [NQ-1:0][1:0]             write_port,
    input  logic [7:0]                     write_addr,
    input  logic [NQ-1:0][27:0]            write_h1,
    input  logic [NQ-1:0][27:0]            write_h2,

    // WORDS OF THE LAST RB READ, FOUR CYCLES AFTER ITS READ, ZERO WHERE NOT COUNTED VALID
    output logic [1:0][27:0]               h1,             // per port of the panel
    output logic [1:0][27:0]               h2,

    input  logic [1:0][CORESETS-1:0]       last_symbol     // for the write check only
);

    // ACCESS REGISTERS
    logic [1:0][7:0]        addr_q;
    logic [1:0][PORTS-1:0]  ce_q;
    logic [1:0][PORTS-1:0]  we_q;                          // holds the kind of the last access
    logic [NQ-1:0][55:0]    wdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ce_q <= '0;
            we_q <= '0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                for (int p = 0; p < PORTS; p++) begin
                    logic reads;
                    logic writes;
                    reads = read && read_carrier == 1'(c) && read_panel == 1'(p / 2);
                    writes = 1'b0;
                    for (int e = 0; e < NQ; e++) begin
                        writes = writes || (write[e] && write_carrier == 1'(c) && write_port[e] == 2'(p));
                    end
                    ce_q[c][p] <= reads || writes;
                    if (reads || writes) begin
                        we_q[c][p] <= writes;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            if (read && read_carrier == 1'(c)) begin
                addr_q[c] <= read_addr;
            end else if (|write && write_carrier == 1'(c)) begin
                addr_q[c] <= write_addr;
            end
        end
        for (int e = 0; e < NQ; e++) begin
            if (write[e]) begin
                wdata_q[e] <= {write_h2[e], write_h1[e]};
            end
        end
    end

    // READ TRACKING
    // The carrier, panel and counted flags of a read follow it to the selection.
    logic       read_1;
    logic       read_2;
    logic       read_3;
    logic [2:0] read_carrier_q;
    logic [2:0] read_panel_q;
    logic [2:0][1:0] read_counted_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            read_3 <= 1'b0;
        end else begin
            read_1 <= read;
            read_2 <= read_1;
            read_3 <= read_2;
        end
    end

    always_ff @(posedge clk) begin
        read_carrier_q <= {read_carrier_q[1:0], read_carrier};
        read_panel_q   <= {read_panel_q[1:0], read_panel};
        read_counted_q <= {read_counted_q[1:0], read_counted};
    end

    // MEMORIES
    logic [1:0][PORTS-1:0][55:0] held;

    for (genvar c = 0; c < 2; c++) begin : g_hist_c
        for (genvar p = 0; p < PORTS; p++) begin : g_hist_p
            localparam int LANE = (NQ == 2) ? p % 2 : 0;

            logic [63:0] wdata;
            logic [55:0] word;
            logic [55:0] word_held;
            logic        returning;
            logic        held_clk;
            // The sign-extension bits of each field are not read back.
            /* verilator lint_off UNUSEDSIGNAL */
            logic [63:0] rdata;
            /* verilator lint_on UNUSEDSIGNAL */

            // I and Q of H1 and H2, each 14 bits sign-extended to 16
            for (genvar f = 0; f < 4; f++) begin : g_field
                assign wdata[16 * f +: 16] = {{2{wdata_q[LANE][14 * f + 13]}}, wdata_q[LANE][14 * f +: 14]};
                assign word[14 * f +: 14] = rdata[16 * f +: 14];
            end

            sram_sp_256x64 u_hist (
                .clk   (clk),
                .ce    (ce_q[c][p]),
                .we    (we_q[c][p]),
                .addr  (addr_q[c]),
                .wdata (wdata),
                .rdata (rdata)
            );

            // The memory output goes straight into this register.
            assign returning = read_2 && read_carrier_q[1] == 1'(c) && read_panel_q[1] == 1'(p / 2);

            clock_gate u_held_gate (
                .clk         (clk),
                .enable      (returning),
                .test_enable (scan_en),
                .gated_clk   (held_clk)
            );

            always_ff @(posedge held_clk) begin
                word_held <= word;
            end

            assign held[c][p] = word_held;

            // DR-06: a write follows either the read of the next RB or the write of
            // the RB before (at a group's end), or at one lane the write of the same
            // RB to the panel's first port. With one read per owned RB and pass
            // this allows one write per RB, and only in its CORESET's last symbol.
            a_one_write_per_occasion: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                (ce_q[c][p] && we_q[c][p])
                    |-> (last_symbol[c][addr_q[c] >= 8'd132 ? 2 : addr_q[c] >= 8'd66 ? 1 : 0]
                         && ((!$past(we_q[c][p]) && $past(addr_q[c]) == addr_q[c] + 8'd1)
                             || ($past(we_q[c][p]) && $past(addr_q[c]) == addr_q[c] - 8'd1)
                             || (NQ == 1 && p % 2 == 1 && $past(ce_q[c][p ^ 1] && we_q[c][p ^ 1])
                                 && $past(addr_q[c]) == addr_q[c]))))
                else $error("history write out of order, repeated, or outside the last symbol");
        end
    end

    // SELECTION
    logic            select_clk;
    logic [1:0][27:0] h1_q;
    logic [1:0][27:0] h2_q;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (read_3),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        for (int q = 0; q < 2; q++) begin
            logic [55:0] word;
            word = held[read_carrier_q[2]][{read_panel_q[2], 1'(q)}];
            h1_q[q] <= read_counted_q[2][0] ? word[27:0] : '0;
            h2_q[q] <= read_counted_q[2][1] ? word[55:28] : '0;
        end
    end

    assign h1 = h1_q;
    assign h2 = h2_q;

    // CHECKS
    a_single_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(read && |write && read_carrier == write_carrier))
        else $error("history read and write of one carrier in one cycle");

endmodule
