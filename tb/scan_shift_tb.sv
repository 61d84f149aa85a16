// Shift test of every scan chain of a level's gate netlist, against the chains traced from that netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 36;
`else
    localparam int CHAINS = 8;
`endif
    localparam int WINDOW = 96;         // cycles compared at each scan output
    localparam int MARKER_START = 16;
    localparam int MARKER_CYCLES = 16;
    localparam time PERIOD = 10ns;      // shift clock, 100 MHz

    // DESIGN
    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
    logic pclk;
    logic presetn;

    // Both shift clocks run in phase, as the tester pulses them.
    assign pclk = clk;
    assign presetn = rst_n;

    pdcch_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pclk      (pclk),
        .presetn   (presetn),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    pdcch_slice dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    always #(PERIOD / 2) clk = ~clk;

    // CHAIN TABLE
    int flops[CHAINS];
    int cycles[CHAINS];
    int inverted[CHAINS];
    int longest;

    task automatic read_table();
        string path;
        int file;
        int index;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_shift: no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift: cannot open %s", path);
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(file, "%d %d %d %d\n", index, flops[chain], cycles[chain], inverted[chain]) != 4 || index != chain) begin
                $fatal(1, "scan_shift: %s has no line for chain %0d", path, chain);
            end
            if (cycles[chain] > longest) begin
                longest = cycles[chain];
            end
        end
        $fclose(file);
    endtask

    // PATTERN
    // 0011 repeated, with the chain's number in a marker word, so that a chain shorter or longer by any count,
    // or a chain that reads another's input, differs somewhere in the window.
    function automatic logic pattern(int chain, int cycle);
        logic [15:0] marker;
        marker = {8'hE8, 8'(chain)};
        if (cycle >= MARKER_START && cycle < MARKER_START + MARKER_CYCLES) begin
            return marker[MARKER_START + MARKER_CYCLES - 1 - cycle];
        end
        return 1'((cycle >> 1) & 1);
    endfunction

    // SHIFT
    logic [CHAINS-1:0] samples[$];

    function automatic int mismatches(int chain, int delay, int invert);
        int count = 0;
        for (int cycle = 0; cycle < WINDOW; cycle++) begin
            if (samples[delay + cycle][chain] !== (pattern(chain, cycle) ^ 1'(invert))) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        int passed;
        int errors;
        int found;
        read_table();

        // Reset with the shift-mode values applied
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (2) @(posedge clk);

        // scan_in changes just after a rising edge and scan_out is sampled just before the next one.
        for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern(chain, cycle);
            end
            #(PERIOD - 2ns);
            samples.push_back(scan_out);
            @(posedge clk);
        end

        // CHECK
        passed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors = mismatches(chain, cycles[chain], inverted[chain]);
            $display("chain_%0d_length %0d", chain, flops[chain]);
            $display("chain_%0d_shift_cycles %0d", chain, cycles[chain]);
            $display("chain_%0d_mismatches %0d", chain, errors);
            $display("chain_%0d_pass %0d", chain, errors == 0);
            if (errors == 0) begin
                passed++;
            end else begin
                found = -1;
                for (int delay = 0; delay + WINDOW <= samples.size() && found < 0; delay++) begin
                    for (int invert = 0; invert < 2; invert++) begin
                        if (mismatches(chain, delay, invert) == 0) begin
                            found = delay;
                            $display("chain_%0d_seen_inverted %0d", chain, invert);
                        end
                    end
                end
                $display("chain_%0d_seen_shift_cycles %0d", chain, found);
            end
        end
        $display("chains %0d", CHAINS);
        $display("chains_passed %0d", passed);
        $display("chains_shift_cycles_max %0d", longest);
        if (passed != CHAINS) begin
            $fatal(1, "scan_shift: %0d of %0d chains failed", CHAINS - passed, CHAINS);
        end
        $display("scan_shift_pass 1");
        $finish;
    end

endmodule
