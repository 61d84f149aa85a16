--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,7 +2,8 @@
 ===================
 
 ``pdcch_tb`` drives ``pdcch_top`` (instance ``dut``) from case folders,
-``tests/cases/<case>/``, written by the reference model. It executes ``ops.hex``
+``build/pdcch_top_eco/src/tests/cases/<case>/``, which the release 1.1 model
+writes into the ECO copy. It executes ``ops.hex``
 in order, streams every slice's ``re<n>.hex`` as fast as ``re<n>_ready``
 allows, and compares every LLR beat with the carrier's expected stream. The
 expected values come only from the case files. The bench checks the port and
@@ -56,6 +57,7 @@
   bit 1 reads 1. The spine's assertion ``a_ready_after_commit`` covers the
   readies from there until the commit has reached every slice.
 - ``apb_pslverr`` must be high exactly on unlisted addresses, on every access.
+  VERSION (0x01C) is listed from release 1.1 on.
 - Unknown values on readies, ``llr_tvalid``, ``llr_tuser`` or ``apb_pready``
   fail the run once reset has acted.
 - A watchdog fails the run after 20,000 cycles without a transfer or a step of
@@ -92,13 +94,24 @@
   presents the next op's access there instead. With n in bits 6:0 it asserts
   ``presetn`` n ``clk`` cycles and a half after the next rising ``pclk`` edge,
   which is the edge on which a commit written just before raises its request.
+- ``CORE_RESET`` takes the same argument as ``APB_RESET``. Bits 6:0 time the
+  assertion from the request's edge, and bit 7 sets up the next op's access for
+  the first rising ``pclk`` edge after the release, in place of the poll of
+  ``COMMIT``. The case then polls for the automatic commit itself.
+- ``APB_GAP`` must follow an APB access and leaves the bus idle for data
+  ``pclk`` cycles before the next one, which then starts at once. With a gap of
+  0 a write after ``COMMIT_NOWAIT`` is taken at the edge of the commit's check.
+- ``POLL`` reads its address until it returns the data, as ``COMMIT`` does for
+  the busy bit.
 
 Runs
 ----
 
-The sign-off command allows a bench twelve runs, so the three newest cases
-share a run with an older one of the same kind: ``+case=reset_core,reset_pulse``,
-``+case=reset_apb,apb_clear`` and ``+case=phase_limits,doppler``.
+The sign-off command allows a bench twelve runs, so newer cases share a run
+with an older one of the same kind. Release 1.1 adds its six cases this way:
+``+case=durations,config_bounds``, ``+case=edges,config_overlap``,
+``+case=commit,config_clear``, ``+case=reset_core,reset_pulse,config_reset_core``,
+``+case=reset_apb,apb_clear,config_reset_apb`` and ``+case=registers,version``.
 
 +------------------------+------------------------------------------------------------+
 | Run                    | Covers                                                     |
--- a/tb/pdcch_tb.sv
+++ b/tb/pdcch_tb.sv
@@ -14,6 +14,7 @@
   localparam int DRAIN_CYCLES = 300;
   localparam int RESET_SETTLE_EDGES = 3;    // edges before outputs are judged
   localparam int APB_RELEASE_EDGES = 2;     // pclk edges of the presetn synchronizer
+  localparam string CASES_DIR = "build/pdcch_top_eco/src/tests/cases/";   // the ECO copy's cases
 
   // OPCODES
   localparam logic [7:0] OP_WRITE = 8'h01;
@@ -33,6 +34,8 @@
   localparam logic [7:0] OP_BEAM_NOWAIT = 8'h0F;
   localparam logic [7:0] OP_END = 8'h10;
   localparam logic [7:0] OP_CLOCK = 8'h11;
+  localparam logic [7:0] OP_APB_GAP = 8'h12;
+  localparam logic [7:0] OP_POLL = 8'h13;
 
   // REGISTERS
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -257,7 +260,7 @@
 
   function automatic bit apb_mapped(input logic [11:0] address);
     if (address[1:0] != 2'b00) return 1'b0;
-    if (address <= 12'h018) return 1'b1;
+    if (address <= 12'h01C) return 1'b1;
     if (address >= 12'h100 && address <= 12'h19C) return 1'b1;
     if (address >= 12'h200 && address <= 12'h23C) return 1'b1;
     return 1'b0;
@@ -332,7 +335,7 @@
     logic [99:0]  re_word;
     logic [163:0] llr_word;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {CASES_DIR, case_name, "/"};
     pressure = (case_name == "pressure");
     workload = (case_name == "workload");
 
@@ -679,6 +682,20 @@
       fail($sformatf("read of 0x%03h: expected %08h, received %08h", address, expected, value));
   endtask
 
+  task automatic poll_register(input logic [11:0] address, input logic [31:0] expected);
+    logic [31:0] value;
+    int          polls;
+    polls = 0;
+    apb_access(1'b0, address, 32'h0, value, 1'b0);
+    while (value !== expected) begin
+      polls++;
+      if (polls > POLL_LIMIT)
+        fail($sformatf("0x%03h still reads %08h after %0d reads, expected %08h", address, value, POLL_LIMIT,
+                       expected));
+      apb_access(1'b0, address, 32'h0, value, 1'b0);
+    end
+  endtask
+
   task automatic poll_commit(input int bit_index, input logic level, input bit aligned);
     logic [31:0] value;
     int          polls;
@@ -729,9 +746,10 @@
 
   // Readies and llr_tvalid are checked low from the assertion until the
   // automatic commit has had two pclk edges to cross, which no design can beat.
-  task automatic core_reset(input int cycles);
+  task automatic core_reset(input int cycles, input int request_clocks, input bit access_next);
     int  lookahead;
     bit  placeholder;
+    logic [7:0] next_opcode;
 
     // A command is held on beam_valid through the reset. It is the next
     // segment's first command when nothing else comes before it, and
@@ -743,6 +761,8 @@
     // The pulse starts at a falling edge and ends a quarter period later, so no rising edge sees rst_n low. Its
     // command goes up a cycle ahead, so that it reaches beam_valid as the reset asserts.
     if (cycles == 0) begin
+      if (request_clocks != 0 || access_next)
+        fail($sformatf("op %0d: a core reset pulse shorter than a period takes no timing argument", op_index));
       @(negedge clk);
       if (!placeholder) begin
         beam_request_data = ops_mem[lookahead][31:0];
@@ -758,7 +778,16 @@
       return;
     end
 
-    @(negedge clk);
+    // As for APB_RESET, a nonzero request_clocks counts from the edge on which a commit written just
+    // before raises its request.
+    if (request_clocks == 0) begin
+      @(negedge clk);
+    end
+    else begin
+      @(posedge pclk);
+      repeat (request_clocks) @(posedge clk);
+      @(negedge clk);
+    end
     assert_core_reset();
     beam_request_data = placeholder ? 32'h0 : ops_mem[lookahead][31:0];
     beam_request_valid = 1'b1;
@@ -771,6 +800,18 @@
     rst_n = 1'b1;
     core_release_time = $realtime;
 
+    // The next op's access is set up for the first rising pclk edge after the release. The case then
+    // waits for the automatic commit itself.
+    if (access_next) begin
+      next_opcode = op_index < op_count ? ops_mem[op_index + 1][63:56] : 8'h00;
+      if (next_opcode != OP_WRITE && next_opcode != OP_READ)
+        fail($sformatf("op %0d: CORE_RESET hands the bus to op %0d, which is no APB access (opcode %h)", op_index,
+                       op_index + 1, next_opcode));
+      if (pclk)
+        @(negedge pclk);
+      apb_idle_time = $realtime;
+      return;
+    end
     poll_commit(1, 1'b1, 1'b0);
   endtask
 
@@ -906,7 +947,7 @@
         @(negedge clk);
         re_hold[argument[1:0]] = (opcode == OP_RE_HOLD);
       end
-      OP_CORE_RESET: core_reset(int'(data));
+      OP_CORE_RESET: core_reset(int'(data), int'(argument[6:0]), argument[7]);
       OP_APB_RESET: apb_reset(int'(data), int'(argument[6:0]), argument[7]);
       OP_TREADY_LOW: begin
         @(negedge clk);
@@ -924,6 +965,13 @@
         @(negedge clk);
         period_ns = (data == 0) ? run_period_ns : real'(data) / 1000.0;
       end
+      OP_APB_GAP: begin
+        if ($realtime != apb_idle_time)
+          fail($sformatf("op %0d: APB_GAP follows no APB access", op_index));
+        repeat (int'(data)) @(negedge pclk);
+        apb_idle_time = $realtime;
+      end
+      OP_POLL: poll_register(address, data);
       OP_END: finish_case();
       default: fail($sformatf("op %0d: unknown opcode %h", op_index, opcode));
     endcase
