diff -ru a/rtl/slice/slice_ctrl.sv b/rtl/slice/slice_ctrl.sv
--- a/rtl/slice/slice_ctrl.sv
+++ b/rtl/slice/slice_ctrl.sv
@@ -494,11 +494,11 @@
         else $error("slice_ctrl: a symbol starts on beam state that is not the previous symbol's");
 
     // CORRECTION TAGS
-    // The spine releases a symbol only after the previous one, and a slice starts a symbol only after that
-    // symbol's beam state, which comes later than the previous correction, so a waiting slice never sees
-    // another symbol's correction.
+    // A slice that waits without a correction has had its symbol neither released by arrival nor by the
+    // timeout, so the next correction is its own. Once the timeout has released the symbol during the pilot
+    // pass, the next symbol's correction can arrive before the pass ends, and it is ignored.
     a_corr_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-        cpe_corr_valid && ((state == S_PILOT) || (state == S_WAIT)) |-> cpe_corr_tag == cur_cmd.tag)
+        cpe_corr_valid && corr_waiting |-> cpe_corr_tag == cur_cmd.tag)
         else $error("slice_ctrl: another symbol's correction while the slice waits for its own");
 
 endmodule
diff -ru a/rtl/spine/pdcch_spine.sv b/rtl/spine/pdcch_spine.sv
--- a/rtl/spine/pdcch_spine.sv
+++ b/rtl/spine/pdcch_spine.sv
@@ -158,6 +158,7 @@
     logic                forwarding;
     logic                configured;
     logic                broadcast_busy;
+    logic                commit_waiting;
     logic                commit_done;
     logic [15:0]         shadow_timeout;
     logic [15:0]         shadow_gain;
@@ -516,6 +517,7 @@
         .sym_data       (sym_data),
         .configured     (configured),
         .broadcast_busy (broadcast_busy),
+        .commit_waiting (commit_waiting),
         .commit_done    (commit_done),
         .shadow_timeout (shadow_timeout),
         .shadow_gain    (shadow_gain),
@@ -552,6 +554,7 @@
         .slices_idle     (slices_idle),
         .forwarding      (forwarding),
         .broadcast_busy  (broadcast_busy),
+        .commit_waiting  (commit_waiting),
         .commit_done     (commit_done),
         .configured      (configured),
         .shadow_timeout  (shadow_timeout),
@@ -669,13 +672,17 @@
 
     // ROUND-TRIP CHECK
     // From the cycle the last needed partial sum of a symbol sits in its input register to the cycle its
-    // correction leaves the repeaters, at most 15 cycles may pass. The wait is kept apart from the
-    // collection because the next symbol may open before the correction arrives. These registers feed
-    // only the assertion.
+    // correction leaves the repeaters, at most 15 cycles may pass. A collection keeps the active set and tag
+    // of its own open, and it ends at its release: a sum that comes after a release by the timeout is not
+    // part of the correction. The wait is kept apart from the collection because the next symbol may open
+    // before the correction arrives. These registers feed only the assertion.
     logic [3:0] check_needed;
+    logic [3:0] check_needed_q;
+    logic [1:0] check_open_tag_q;
     logic [3:0] check_hit;
     logic [3:0] check_arrived_q;
     logic       check_collect_q;
+    logic       check_released;
     logic       check_complete;
     logic       check_wait_q;
     logic [1:0] check_tag_q;
@@ -685,21 +692,29 @@
     always_comb begin
         for (int s = 0; s < 4; s++) begin
             check_needed[s] = open_active[2 * s] | open_active[2 * s + 1];
-            check_hit[s] = sum_in_valid[s] && sum_in_tag[s] == open_tag;
+            check_hit[s] = sum_in_valid[s] && sum_in_tag[s] == check_open_tag_q;
         end
     end
 
-    assign check_complete = check_collect_q && ((check_arrived_q | check_hit | ~check_needed) == 4'hF);
+    // The round trip releases a symbol one cycle before release_valid, so a sum in the release_valid cycle
+    // came too late.
+    assign check_released = release_valid && release_tag == check_open_tag_q;
+    assign check_complete = check_collect_q && !check_released &&
+                            ((check_arrived_q | check_hit | ~check_needed_q) == 4'hF);
     assign check_corr = slice_cpe_corr_valid[0];
 
     always_ff @(posedge clk) begin
         if (!reset_check_n) begin
             check_collect_q <= 1'b0;
             check_arrived_q <= '0;
+            check_needed_q <= '0;
+            check_open_tag_q <= '0;
         end else if (open_valid) begin
             check_collect_q <= |check_needed;
             check_arrived_q <= '0;
-        end else if (check_complete || (check_corr && slice_cpe_corr_tag[0] == open_tag)) begin
+            check_needed_q <= check_needed;
+            check_open_tag_q <= open_tag;
+        end else if (check_complete || check_released) begin
             check_collect_q <= 1'b0;
         end else begin
             check_arrived_q <= check_arrived_q | check_hit;
@@ -713,7 +728,7 @@
             check_count_q <= '0;
         end else if (check_complete) begin
             check_wait_q <= 1'b1;
-            check_tag_q <= open_tag;
+            check_tag_q <= check_open_tag_q;
             check_count_q <= 5'd1;
         end else if (check_wait_q) begin
             if (check_corr && slice_cpe_corr_tag[0] == check_tag_q) begin
diff -ru a/rtl/spine/spine_beam.sv b/rtl/spine/spine_beam.sv
--- a/rtl/spine/spine_beam.sv
+++ b/rtl/spine/spine_beam.sv
@@ -22,6 +22,7 @@
     // Configuration
     input  logic             configured,
     input  logic             broadcast_busy,
+    input  logic             commit_waiting,
     input  logic             commit_done,
     input  logic [15:0]      shadow_timeout,
     input  logic [15:0]      shadow_gain,
@@ -92,7 +93,9 @@
     logic       apply_pending_q;
     logic       apply;
 
-    assign forward = command_valid && slices_idle && !cpe_busy && !broadcast_busy && configured;
+    // A captured commit goes first: a stream of symbols with no active carrier leaves the slices idle only in
+    // cycles in which the next command is forwarded, and the commit would wait for the end of the stream.
+    assign forward = command_valid && slices_idle && !cpe_busy && !broadcast_busy && !commit_waiting && configured;
     assign forwarding = forward;
 
     // The first command after a completed broadcast carries apply, also in the cycle the broadcast ends.
diff -ru a/rtl/spine/spine_cpe.sv b/rtl/spine/spine_cpe.sv
--- a/rtl/spine/spine_cpe.sv
+++ b/rtl/spine/spine_cpe.sv
@@ -52,11 +52,11 @@
 
     assign arrived_now = arrived_q | accept;
 
-    // The timeout counts only once every slice has started the open symbol, so
-    // that a slice still draining the previous symbol is not timed out. Expiry
-    // is taken two counts early, so that release_valid comes timeout counted
-    // cycles after that point (two at least).
-    assign expired = remaining_q <= 16'd2;
+    // The timeout counts, and can expire, only once every slice has started the
+    // open symbol, so that a slice still draining the previous symbol is not
+    // timed out. Expiry is taken two counts early, so that release_valid comes
+    // timeout counted cycles after that point (two at least).
+    assign expired = slices_started && remaining_q <= 16'd2;
     assign release_now = open_q & ((&(arrived_now | ~needed)) | expired);
 
     always_ff @(posedge clk) begin
diff -ru a/rtl/spine/spine_regs.sv b/rtl/spine/spine_regs.sv
--- a/rtl/spine/spine_regs.sv
+++ b/rtl/spine/spine_regs.sv
@@ -23,6 +23,7 @@
     input  logic                slices_idle,
     input  logic                forwarding,
     output logic                broadcast_busy,
+    output logic                commit_waiting,
     output logic                commit_done,
     output logic                configured,
     output logic [15:0]         shadow_timeout,
@@ -88,6 +89,7 @@
     logic [15:0]          loop_gain;
     logic                 status_request;
     logic                 status_ack;
+    logic                 status_seen;
     logic [3:0]           snap_mismatch;
     logic [7:0]           snap_timeout;
     logic [31:0]          snap_symbols;
@@ -117,6 +119,7 @@
         .loop_gain       (loop_gain),
         .status_request  (status_request),
         .status_ack      (status_ack),
+        .status_seen     (status_seen),
         .snap_mismatch   (snap_mismatch),
         .snap_timeout    (snap_timeout),
         .snap_symbols    (snap_symbols),
@@ -142,6 +145,7 @@
         .slices_idle    (slices_idle),
         .forwarding     (forwarding),
         .broadcast_busy (broadcast_busy),
+        .commit_waiting (commit_waiting),
         .commit_done    (commit_done),
         .configured     (configured),
         .cfg_wr         (cfg_wr),
@@ -168,6 +172,7 @@
         .beam_cls        (beam_cls),
         .status_request  (status_request),
         .status_ack      (status_ack),
+        .status_seen     (status_seen),
         .snap_mismatch   (snap_mismatch),
         .snap_timeout    (snap_timeout),
         .snap_symbols    (snap_symbols),
diff -ru a/rtl/spine/spine_regs_bank.sv b/rtl/spine/spine_regs_bank.sv
--- a/rtl/spine/spine_regs_bank.sv
+++ b/rtl/spine/spine_regs_bank.sv
@@ -27,6 +27,7 @@
     // Status crossing
     input  logic                 status_request,   // clk domain
     output logic                 status_ack,
+    output logic                 status_seen,      // request as synchronized here, echoed to clk
     input  logic [3:0]           snap_mismatch,
     input  logic [7:0]           snap_timeout,
     input  logic [31:0]          snap_symbols,
@@ -38,6 +39,7 @@
 );
 
     localparam logic [31:0] ID_VALUE = 32'h5044_4343;
+    localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;   // release 1.1
 
     // ADDRESS DECODE
     logic       aligned;
@@ -54,7 +56,7 @@
 
     assign aligned = paddr[1:0] == 2'b00;
     assign general_index = paddr[4:2];
-    assign in_general = aligned && paddr[11:5] == 7'h00 && general_index <= 3'd6;
+    assign in_general = aligned && paddr[11:5] == 7'h00;
     assign in_carriers = aligned && paddr[11:7] == 5'b00010;
     assign in_noise = aligned && paddr[11:5] == 7'b0001100;
     assign in_beams = aligned && paddr[11:6] == 6'b001000;
@@ -241,7 +243,6 @@
     assign commit_busy = pending_q || commit_state_q != COMMIT_IDLE;
 
     // STATUS SNAPSHOT
-    logic status_seen;
     logic status_ack_q;
     logic capture;
     logic snapshot_clk;
@@ -312,6 +313,62 @@
         end
     end
 
+    // CONFIGURATION CHECK
+    // Each commit is checked on the configuration that it captures: the registers as they stand in the first
+    // pclk cycle of the request, one cycle after it is raised. Carrier c's error bit is set at the end of that
+    // cycle if one of its enabled CORESETs leaves the carrier or the slot, or two of them share a group in a
+    // shared symbol. Enabled carriers and CORESETs are those that release 1.0 serves. The commit itself goes ahead
+    // unchanged.
+    logic [7:0]    carrier_on;
+    logic [7:0][2:0] coreset_on;
+    logic [7:0][2:0] coreset_outside;
+    logic [7:0][2:0] coreset_overlap;   // pairs 0-1, 0-2, 1-2
+    logic [7:0]    config_bad;
+
+    function automatic logic ranges_meet(input logic [3:0] a_first, input logic [3:0] a_count,
+                                         input logic [3:0] b_first, input logic [3:0] b_count);
+        return {1'b0, a_first} < {1'b0, b_first} + {1'b0, b_count}
+            && {1'b0, b_first} < {1'b0, a_first} + {1'b0, a_count};
+    endfunction
+
+    always_comb begin
+        for (int c = 0; c < 8; c++) begin
+            carrier_on[c] = carrier_q[c].enable && carrier_q[c].groups != 4'd0
+                         && carrier_q[c].groups <= 4'(MAX_GROUPS);
+            for (int j = 0; j < 3; j++) begin
+                coreset_on[c][j] = carrier_on[c] && coreset_q[c][j].enable && coreset_q[c][j].duration != 2'd0;
+                coreset_outside[c][j] = {1'b0, coreset_q[c][j].start} + {1'b0, coreset_q[c][j].groups}
+                                          > {1'b0, carrier_q[c].groups}
+                                     || {1'b0, coreset_q[c][j].first} + {3'b000, coreset_q[c][j].duration} > 5'd14;
+            end
+            for (int p = 0; p < 3; p++) begin
+                coreset_overlap[c][p] =
+                    coreset_on[c][p == 2 ? 1 : 0] && coreset_on[c][p == 0 ? 1 : 2]
+                    && coreset_q[c][p == 2 ? 1 : 0].groups != 4'd0 && coreset_q[c][p == 0 ? 1 : 2].groups != 4'd0
+                    && ranges_meet(coreset_q[c][p == 2 ? 1 : 0].start, coreset_q[c][p == 2 ? 1 : 0].groups,
+                                   coreset_q[c][p == 0 ? 1 : 2].start, coreset_q[c][p == 0 ? 1 : 2].groups)
+                    && ranges_meet(coreset_q[c][p == 2 ? 1 : 0].first, {2'b00, coreset_q[c][p == 2 ? 1 : 0].duration},
+                                   coreset_q[c][p == 0 ? 1 : 2].first, {2'b00, coreset_q[c][p == 0 ? 1 : 2].duration});
+            end
+            config_bad[c] = |(coreset_on[c] & coreset_outside[c]) || |coreset_overlap[c];
+        end
+    end
+
+    logic       check_q;
+    logic [7:0] config_error_q;
+
+    // A write of 1 and an error found in the same cycle leave the bit set.
+    always_ff @(posedge pclk) begin
+        if (!reset_n) begin
+            check_q <= 1'b0;
+            config_error_q <= '0;
+        end else begin
+            check_q <= raise;
+            config_error_q <= (config_error_q & ~(write_status ? pwdata[23:16] : 8'h00))
+                            | (check_q ? config_bad : 8'h00);
+        end
+    end
+
     // READ MUX
     always_comb begin
         read_data = '0;
@@ -320,11 +377,12 @@
             case (general_index)
                 3'd0: read_data = ID_VALUE;
                 3'd1: read_data = {30'd0, configured_seen, commit_busy};
-                3'd2: read_data = {16'd0, timed_out_q, 4'd0, mismatch_q};
+                3'd2: read_data = {8'd0, config_error_q, timed_out_q, 4'd0, mismatch_q};
                 3'd3: read_data = {16'd0, timeout_q};
                 3'd4: read_data = {27'd0, shift_q};
                 3'd5: read_data = {16'd0, gain_q};
-                default: read_data = symbols_q;
+                3'd6: read_data = symbols_q;
+                default: read_data = VERSION_VALUE;
             endcase
         end else if (in_carriers) begin
             if (carrier_word == 2'd0) begin
diff -ru a/rtl/spine/spine_regs_commit.sv b/rtl/spine/spine_regs_commit.sv
--- a/rtl/spine/spine_regs_commit.sv
+++ b/rtl/spine/spine_regs_commit.sv
@@ -19,6 +19,7 @@
     input  logic                  slices_idle,
     input  logic                  forwarding,
     output logic                  broadcast_busy,
+    output logic                  commit_waiting,   // captured, broadcast not yet started
     output logic                  commit_done,
     output logic                  configured,
 
@@ -123,6 +124,7 @@
     assign configured = configured_q;
     assign commit_done = done_q;
     assign broadcast_busy = state_q == BROADCAST;
+    assign commit_waiting = state_q == HELD && request_seen;
 
     // CAPTURE BUFFER
     logic                 buffer_clk;
@@ -254,7 +256,10 @@
     end
 
     // CHECKS
-    a_broadcast_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) broadcast_busy |-> slices_idle)
+    // A core reset reaches the slices one clk edge before this unit, so they may leave idle during a broadcast
+    // in the edge before its reset.
+    a_broadcast_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+        broadcast_busy && !slices_idle |=> reset_n !== 1'b1)
         else $error("a slice took a symbol command during the configuration broadcast");
 
 endmodule
diff -ru a/rtl/spine/spine_regs_status.sv b/rtl/spine/spine_regs_status.sv
--- a/rtl/spine/spine_regs_status.sv
+++ b/rtl/spine/spine_regs_status.sv
@@ -20,6 +20,7 @@
     // Crossing to the pclk side
     output logic                status_request,
     input  logic                status_ack,       // pclk domain
+    input  logic                status_seen,      // pclk domain
     output logic [3:0]          snap_mismatch,
     output logic [7:0]          snap_timeout,
     output logic [31:0]         snap_symbols,
@@ -83,9 +84,12 @@
     end
 
     // HANDSHAKE
-    // A new snapshot is loaded whenever the previous one has been taken and the acknowledge has fallen.
+    // A new snapshot is loaded whenever the previous one has been taken and the acknowledge has fallen. A core
+    // reset drops the request while the pclk side may still see it high and be about to capture, so a load
+    // also waits until the pclk side's own view of the request is seen low.
     logic request_q;
     logic ack_seen;
+    logic echo_seen;
     logic load;
 
     sync_2ff u_ack_sync (
@@ -94,7 +98,13 @@
         .q   (ack_seen)
     );
 
-    assign load = !request_q && !ack_seen;
+    sync_2ff u_echo_sync (
+        .clk (clk),
+        .d   (status_seen),
+        .q   (echo_seen)
+    );
+
+    assign load = !request_q && !ack_seen && !echo_seen;
 
     always_ff @(posedge clk) begin
         if (!reset_n) begin
@@ -124,8 +134,7 @@
     end
 
     // SNAPSHOT
-    // No reset here: the first load follows the reset at once, and the pclk side takes a snapshot only
-    // after a request, which always follows a load.
+    // No reset here: the pclk side takes a snapshot only after a request, which always follows a load.
     logic snapshot_clk;
 
     clock_gate u_snapshot_gate (
@@ -148,4 +157,11 @@
         snap_cls <= beam_cls;
     end
 
+    // CHECKS
+    // The crossing bounds the snapshot's path to the pclk side by one clk period, so the pclk side must not take
+    // it within one clk cycle after a load: its acknowledge, which rises at the edge that takes the snapshot,
+    // must not rise by the next clk edge. A core reset is no exception, so the check runs during reset too.
+    a_snapshot_settled: assert property (@(posedge clk) load === 1'b1 |=> !$rose(status_ack))
+        else $error("spine_regs_status: the pclk side took the status snapshot within one clk cycle of a load");
+
 endmodule
