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
@@ -56,11 +57,29 @@
   bit 1 reads 1. The spine's assertion ``a_ready_after_commit`` covers the
   readies from there until the commit has reached every slice.
 - ``apb_pslverr`` must be high exactly on unlisted addresses, on every access.
+  VERSION (0x01C) is listed from release 1.1 on.
 - Unknown values on readies, ``llr_tvalid``, ``llr_tuser`` or ``apb_pready``
   fail the run once reset has acted.
 - A watchdog fails the run after 20,000 cycles without a transfer or a step of
   the ops, and any run beyond 2,000,000 cycles.
 
+Status crossing check (release 1.1)
+-----------------------------------
+
+The core's status snapshot must not change while the ``pclk`` side has seen
+its request and not yet taken it, which is the ``pclk`` cycle before the
+capture. A checker is bound to ``spine_regs_bank`` by module name and watches
+the snapshot words at the bank's inputs (``snap_*``), the synchronized request
+``status_seen`` and ``status_ack_q``. The run fails when the snapshot changes
+while the request is seen, the acknowledge is low and the APB side is out of
+reset. The checker also counts the rises of ``status_seen``, which
+``STATUS_EDGE`` uses.
+
+A gate-level netlist has a flat hierarchy and no ``spine_regs_bank``, so the
+bind finds no target and the bench runs without the checker (the four-state
+simulator says so in a warning). ``STATUS_EDGE`` then counts from the next
+``pclk`` edge.
+
 Reading the ops
 ---------------
 
@@ -92,13 +111,37 @@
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
+- ``STATUS_EDGE`` makes the next ``CORE_RESET`` or ``APB_RESET`` with a timing
+  argument count its ``clk`` cycles from the ``pclk`` edge at which the
+  ``pclk`` side sees a new status request, in place of the next ``pclk`` edge.
+  That edge comes one ``pclk`` cycle before the capture.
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
--- a/tb/pdcch_tb.sv
+++ b/tb/pdcch_tb.sv
@@ -14,6 +14,7 @@
   localparam int DRAIN_CYCLES = 300;
   localparam int RESET_SETTLE_EDGES = 3;    // edges before outputs are judged
   localparam int APB_RELEASE_EDGES = 2;     // pclk edges of the presetn synchronizer
+  localparam string CASES_DIR = "build/pdcch_top_eco/src/tests/cases/";   // the ECO copy's cases
 
   // OPCODES
   localparam logic [7:0] OP_WRITE = 8'h01;
@@ -33,6 +34,10 @@
   localparam logic [7:0] OP_BEAM_NOWAIT = 8'h0F;
   localparam logic [7:0] OP_END = 8'h10;
   localparam logic [7:0] OP_CLOCK = 8'h11;
+  localparam logic [7:0] OP_APB_GAP = 8'h12;
+  localparam logic [7:0] OP_POLL = 8'h13;
+  localparam logic [7:0] OP_STATUS_EDGE = 8'h14;
+  localparam logic [7:0] OP_BEAM_STREAM = 8'h15;
 
   // REGISTERS
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -114,6 +119,20 @@
     .scan_out    (scan_out)
   );
 
+  // STATUS CROSSING PROBE
+  // The checker is bound by module name, so a netlist, whose hierarchy is flat, runs without it and
+  // status_probe stays 0.
+  bit          status_probe;
+  int          status_rises;              // rises of the pclk side's synchronized status request
+  bit          status_edge;               // the next timed reset counts from such a rise
+
+  bind spine_regs_bank status_snapshot_check u_snapshot_check (
+    .reset_n      (reset_n),
+    .request_seen (status_seen),
+    .ack          (status_ack_q),
+    .snapshot     ({snap_mismatch, snap_timeout, snap_symbols, snap_noise, snap_theta, snap_tau, snap_nu, snap_cls})
+  );
+
   // FUNCTIONAL MODE
   // The functional SDC takes the scan flops' SI inputs out of setup, which holds because a scan flop takes SI
   // only while scan_en is high; every run of this bench is functional.
@@ -186,6 +205,9 @@
   bit          beam_request_valid;
   logic [31:0] beam_request_data;
   bit          beam_next_valid = 1'b0;
+  int          stream_next;               // op of the next streamed command
+  int          stream_last;
+  bit          streaming;
   logic [31:0] beam_next_data;
   int          beam_presented_op;
 
@@ -257,7 +279,7 @@
 
   function automatic bit apb_mapped(input logic [11:0] address);
     if (address[1:0] != 2'b00) return 1'b0;
-    if (address <= 12'h018) return 1'b1;
+    if (address <= 12'h01C) return 1'b1;
     if (address >= 12'h100 && address <= 12'h19C) return 1'b1;
     if (address >= 12'h200 && address <= 12'h23C) return 1'b1;
     return 1'b0;
@@ -332,7 +354,7 @@
     logic [99:0]  re_word;
     logic [163:0] llr_word;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {CASES_DIR, case_name, "/"};
     pressure = (case_name == "pressure");
     workload = (case_name == "workload");
 
@@ -415,8 +437,15 @@
 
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
@@ -679,6 +708,20 @@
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
@@ -719,6 +762,25 @@
     beam_request_valid = 1'b1;
   endtask
 
+  // A timing argument counts clk edges from a pclk edge: the next one, or after STATUS_EDGE the one at which
+  // the pclk side sees a new status request. Where the probe is not bound (a netlist), the next pclk edge.
+  task automatic reset_timing(input int request_clocks);
+    int rises;
+    if (status_edge && status_probe) begin
+      rises = status_rises;
+      do
+        @(posedge clk);
+      while (status_rises == rises);
+      repeat (request_clocks - 1) @(posedge clk);
+    end
+    else begin
+      @(posedge pclk);
+      repeat (request_clocks) @(posedge clk);
+    end
+    status_edge = 1'b0;
+    @(negedge clk);
+  endtask
+
   task automatic assert_core_reset();
     rst_n = 1'b0;
     core_blocked = 1'b1;
@@ -729,9 +791,10 @@
 
   // Readies and llr_tvalid are checked low from the assertion until the
   // automatic commit has had two pclk edges to cross, which no design can beat.
-  task automatic core_reset(input int cycles);
+  task automatic core_reset(input int cycles, input int request_clocks, input bit access_next);
     int  lookahead;
     bit  placeholder;
+    logic [7:0] next_opcode;
 
     // A command is held on beam_valid through the reset. It is the next
     // segment's first command when nothing else comes before it, and
@@ -743,6 +806,8 @@
     // The pulse starts at a falling edge and ends a quarter period later, so no rising edge sees rst_n low. Its
     // command goes up a cycle ahead, so that it reaches beam_valid as the reset asserts.
     if (cycles == 0) begin
+      if (request_clocks != 0 || access_next)
+        fail($sformatf("op %0d: a core reset pulse shorter than a period takes no timing argument", op_index));
       @(negedge clk);
       if (!placeholder) begin
         beam_request_data = ops_mem[lookahead][31:0];
@@ -758,7 +823,12 @@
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
@@ -771,6 +841,18 @@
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
 
@@ -779,14 +861,10 @@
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
@@ -810,6 +888,8 @@
   endtask
 
   task automatic finish_case();
+    while (streaming)
+      @(negedge clk);
     while (1) begin
       bit complete;
       complete = 1'b1;
@@ -884,6 +964,8 @@
         end
       end
       OP_BEAM_EMPTY: begin
+        while (streaming)
+          @(negedge clk);
         do
           @(posedge clk);
         while (beam_ready !== 1'b1);
@@ -906,7 +988,7 @@
         @(negedge clk);
         re_hold[argument[1:0]] = (opcode == OP_RE_HOLD);
       end
-      OP_CORE_RESET: core_reset(int'(data));
+      OP_CORE_RESET: core_reset(int'(data), int'(argument[6:0]), argument[7]);
       OP_APB_RESET: apb_reset(int'(data), int'(argument[6:0]), argument[7]);
       OP_TREADY_LOW: begin
         @(negedge clk);
@@ -924,6 +1006,27 @@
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
+      OP_STATUS_EDGE: status_edge = 1'b1;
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
@@ -948,6 +1051,10 @@
     beam_next_valid = 1'b0;
     beam_next_data = '0;
     beam_presented_op = 0;
+    streaming = 1'b0;
+    stream_next = 0;
+    stream_last = 0;
+    status_edge = 1'b0;
     segment_beats = 0;
     llr_pending = 1'b0;
     llr_pending_beat = '0;
@@ -1052,3 +1159,32 @@
   end
 
 endmodule
+
+
+// The core's status snapshot must hold while the pclk side has seen its request and not yet taken it.
+module status_snapshot_check (
+  input logic         reset_n,
+  input logic         request_seen,
+  input logic         ack,
+  input logic [635:0] snapshot
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  logic [635:0] previous;
+
+  initial pdcch_tb.status_probe = 1'b1;
+
+  always @(posedge request_seen)
+    pdcch_tb.status_rises++;
+
+  // SYMBOLS sits in bits 623:592
+  always @(snapshot) begin
+    if (reset_n === 1'b1 && request_seen === 1'b1 && ack === 1'b0)
+      pdcch_tb.fail($sformatf("status snapshot changed while the pclk side is about to take it: SYMBOLS %0d to %0d",
+                              previous[623:592], snapshot[623:592]));
+    previous = snapshot;
+  end
+
+endmodule
