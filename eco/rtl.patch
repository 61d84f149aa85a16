diff -ru a/rtl/spine/spine_regs_bank.sv b/rtl/spine/spine_regs_bank.sv
--- a/rtl/spine/spine_regs_bank.sv
+++ b/rtl/spine/spine_regs_bank.sv
@@ -38,6 +38,7 @@
 );
 
     localparam logic [31:0] ID_VALUE = 32'h5044_4343;
+    localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;   // release 1.1
 
     // ADDRESS DECODE
     logic       aligned;
@@ -54,7 +55,7 @@
 
     assign aligned = paddr[1:0] == 2'b00;
     assign general_index = paddr[4:2];
-    assign in_general = aligned && paddr[11:5] == 7'h00 && general_index <= 3'd6;
+    assign in_general = aligned && paddr[11:5] == 7'h00;
     assign in_carriers = aligned && paddr[11:7] == 5'b00010;
     assign in_noise = aligned && paddr[11:5] == 7'b0001100;
     assign in_beams = aligned && paddr[11:6] == 6'b001000;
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
@@ -254,7 +254,10 @@
     end
 
     // CHECKS
-    a_broadcast_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) broadcast_busy |-> slices_idle)
+    // A core reset reaches the slices one clk edge before this unit, so they may leave idle during a broadcast
+    // in the edge before its reset.
+    a_broadcast_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+        broadcast_busy && !slices_idle |=> reset_n !== 1'b1)
         else $error("a slice took a symbol command during the configuration broadcast");
 
 endmodule
