diff -ru a/tb/README.rst b/tb/README.rst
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
@@ -92,13 +94,33 @@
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
+  the busy bit. A nonzero argument is the number of reads after which the run
+  fails, in place of the bench's limit of 2,000.
+- ``BEAM_STREAM`` offers the next data ops, which must all be ``BEAM``, back to
+  back in the background. Each command goes onto ``beam_data`` at the falling
+  edge after the previous one was taken, so ``beam_valid`` stays high, and the
+  ops after the stream run at once. ``BEAM``, ``BEAM_NOWAIT``, ``BEAM_EMPTY``
+  and ``END`` wait for the stream to end first.
 
 Runs
 ----
 
-The sign-off command allows a bench twelve runs, so the three newest cases
-share a run with an older one of the same kind: ``+case=reset_core,reset_pulse``,
-``+case=reset_apb,apb_clear`` and ``+case=phase_limits,doppler``.
+The sign-off command allows a bench twelve runs, so newer cases share a run
+with an older one of the same kind. Release 1.1 adds its cases this way:
+``+case=durations,config_bounds``, ``+case=edges,config_overlap``,
+``+case=commit,config_clear,commit_stream``,
+``+case=reset_core,reset_pulse,config_reset_core,snapshot_reset``,
+``+case=reset_apb,apb_clear,config_reset_apb``, ``+case=registers,version``,
+``+case=withheld,timeout_short,timeout_short_all,timeout_stream`` and
+``+case=burst_length,corr_tag,round_trip``.
 
 +------------------------+------------------------------------------------------------+
 | Run                    | Covers                                                     |
diff -ru a/tb/pdcch_tb.sv b/tb/pdcch_tb.sv
--- a/tb/pdcch_tb.sv
+++ b/tb/pdcch_tb.sv
@@ -14,6 +14,7 @@
   localparam int DRAIN_CYCLES = 300;
   localparam int RESET_SETTLE_EDGES = 3;    // edges before outputs are judged
   localparam int APB_RELEASE_EDGES = 2;     // pclk edges of the presetn synchronizer
+  localparam string CASES_DIR = "build/pdcch_top_eco/src/tests/cases/";   // the ECO copy's cases
 
   // OPCODES
   localparam logic [7:0] OP_WRITE = 8'h01;
@@ -33,6 +34,9 @@
   localparam logic [7:0] OP_BEAM_NOWAIT = 8'h0F;
   localparam logic [7:0] OP_END = 8'h10;
   localparam logic [7:0] OP_CLOCK = 8'h11;
+  localparam logic [7:0] OP_APB_GAP = 8'h12;
+  localparam logic [7:0] OP_POLL = 8'h13;
+  localparam logic [7:0] OP_BEAM_STREAM = 8'h15;
 
   // REGISTERS
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -186,6 +190,9 @@
   bit          beam_request_valid;
   logic [31:0] beam_request_data;
   bit          beam_next_valid = 1'b0;
+  int          stream_next;               // op of the next streamed command
+  int          stream_last;
+  bit          streaming;
   logic [31:0] beam_next_data;
   int          beam_presented_op;
 
@@ -257,7 +264,7 @@
 
   function automatic bit apb_mapped(input logic [11:0] address);
     if (address[1:0] != 2'b00) return 1'b0;
-    if (address <= 12'h018) return 1'b1;
+    if (address <= 12'h01C) return 1'b1;
     if (address >= 12'h100 && address <= 12'h19C) return 1'b1;
     if (address >= 12'h200 && address <= 12'h23C) return 1'b1;
     return 1'b0;
@@ -332,7 +339,7 @@
     logic [99:0]  re_word;
     logic [163:0] llr_word;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {CASES_DIR, case_name, "/"};
     pressure = (case_name == "pressure");
     workload = (case_name == "workload");
 
@@ -415,8 +422,15 @@
 
   task automatic sample_beam();
     if (beam_valid && beam_ready) begin
-      beam_request_valid = 1'b0;
       last_progress_cycle = cycle;
+      if (streaming && stream_next <= stream_last) begin
+        beam_request_data = ops_mem[stream_next][31:0];
+        stream_next++;
+      end
+      else begin
+        beam_request_valid = 1'b0;
+        streaming = 1'b0;
+      end
     end
     beam_next_valid = beam_request_valid;
     beam_next_data = beam_request_data;
@@ -679,6 +693,20 @@
       fail($sformatf("read of 0x%03h: expected %08h, received %08h", address, expected, value));
   endtask
 
+  task automatic poll_register(input logic [11:0] address, input logic [31:0] expected, input int limit);
+    logic [31:0] value;
+    int          reads;
+    apb_access(1'b0, address, 32'h0, value, 1'b0);
+    reads = 1;
+    while (value !== expected) begin
+      if (reads >= limit)
+        fail($sformatf("0x%03h still reads %08h after %0d reads, expected %08h", address, value, reads,
+                       expected));
+      apb_access(1'b0, address, 32'h0, value, 1'b0);
+      reads++;
+    end
+  endtask
+
   task automatic poll_commit(input int bit_index, input logic level, input bit aligned);
     logic [31:0] value;
     int          polls;
@@ -719,6 +747,13 @@
     beam_request_valid = 1'b1;
   endtask
 
+  // A timing argument counts clk edges from the next pclk edge.
+  task automatic reset_timing(input int request_clocks);
+    @(posedge pclk);
+    repeat (request_clocks) @(posedge clk);
+    @(negedge clk);
+  endtask
+
   task automatic assert_core_reset();
     rst_n = 1'b0;
     core_blocked = 1'b1;
@@ -729,9 +764,10 @@
 
   // Readies and llr_tvalid are checked low from the assertion until the
   // automatic commit has had two pclk edges to cross, which no design can beat.
-  task automatic core_reset(input int cycles);
+  task automatic core_reset(input int cycles, input int request_clocks, input bit access_next);
     int  lookahead;
     bit  placeholder;
+    logic [7:0] next_opcode;
 
     // A command is held on beam_valid through the reset. It is the next
     // segment's first command when nothing else comes before it, and
@@ -743,6 +779,8 @@
     // The pulse starts at a falling edge and ends a quarter period later, so no rising edge sees rst_n low. Its
     // command goes up a cycle ahead, so that it reaches beam_valid as the reset asserts.
     if (cycles == 0) begin
+      if (request_clocks != 0 || access_next)
+        fail($sformatf("op %0d: a core reset pulse shorter than a period takes no timing argument", op_index));
       @(negedge clk);
       if (!placeholder) begin
         beam_request_data = ops_mem[lookahead][31:0];
@@ -758,7 +796,12 @@
       return;
     end
 
-    @(negedge clk);
+    // As for APB_RESET, a nonzero request_clocks counts from the edge on which a commit written just
+    // before raises its request.
+    if (request_clocks == 0)
+      @(negedge clk);
+    else
+      reset_timing(request_clocks);
     assert_core_reset();
     beam_request_data = placeholder ? 32'h0 : ops_mem[lookahead][31:0];
     beam_request_valid = 1'b1;
@@ -771,6 +814,18 @@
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
 
@@ -779,14 +834,10 @@
   task automatic apb_reset(input int cycles, input int request_clocks, input bit access_next);
     logic [7:0] next_opcode;
 
-    if (request_clocks == 0) begin
+    if (request_clocks == 0)
       @(negedge pclk);
-    end
-    else begin
-      @(posedge pclk);
-      repeat (request_clocks) @(posedge clk);
-      @(negedge clk);
-    end
+    else
+      reset_timing(request_clocks);
     presetn = 1'b0;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
@@ -810,6 +861,8 @@
   endtask
 
   task automatic finish_case();
+    while (streaming)
+      @(negedge clk);
     while (1) begin
       bit complete;
       complete = 1'b1;
@@ -884,6 +937,8 @@
         end
       end
       OP_BEAM_EMPTY: begin
+        while (streaming)
+          @(negedge clk);
         do
           @(posedge clk);
         while (beam_ready !== 1'b1);
@@ -906,7 +961,7 @@
         @(negedge clk);
         re_hold[argument[1:0]] = (opcode == OP_RE_HOLD);
       end
-      OP_CORE_RESET: core_reset(int'(data));
+      OP_CORE_RESET: core_reset(int'(data), int'(argument[6:0]), argument[7]);
       OP_APB_RESET: apb_reset(int'(data), int'(argument[6:0]), argument[7]);
       OP_TREADY_LOW: begin
         @(negedge clk);
@@ -924,6 +979,26 @@
         @(negedge clk);
         period_ns = (data == 0) ? run_period_ns : real'(data) / 1000.0;
       end
+      OP_APB_GAP: begin
+        if ($realtime != apb_idle_time)
+          fail($sformatf("op %0d: APB_GAP follows no APB access", op_index));
+        repeat (int'(data)) @(negedge pclk);
+        apb_idle_time = $realtime;
+      end
+      OP_POLL: poll_register(address, data, argument == 0 ? POLL_LIMIT : int'(argument));
+      OP_BEAM_STREAM: begin
+        if (data == 0 || op_index + int'(data) > op_count)
+          fail($sformatf("op %0d: a stream of %0d commands runs past the ops", op_index, data));
+        for (int index = op_index + 1; index <= op_index + int'(data); index++)
+          if (ops_mem[index][63:56] != OP_BEAM)
+            fail($sformatf("op %0d: op %0d of the stream is no BEAM (opcode %h)", op_index, index,
+                           ops_mem[index][63:56]));
+        send_beam(ops_mem[op_index + 1][31:0]);
+        stream_next = op_index + 2;
+        stream_last = op_index + int'(data);
+        streaming = 1'b1;
+        op_index = stream_last;
+      end
       OP_END: finish_case();
       default: fail($sformatf("op %0d: unknown opcode %h", op_index, opcode));
     endcase
@@ -948,6 +1023,9 @@
     beam_next_valid = 1'b0;
     beam_next_data = '0;
     beam_presented_op = 0;
+    streaming = 1'b0;
+    stream_next = 0;
+    stream_last = 0;
     segment_beats = 0;
     llr_pending = 1'b0;
     llr_pending_beat = '0;
@@ -1052,3 +1130,4 @@
   end
 
 endmodule
+
