Placid-GCAL releases 1.0.1, 1.1.1 and 1.2.1: APB reset alone mended in the register file and the load port

--- a/rtl/gcal_load.sv
+++ b/rtl/gcal_load.sv
@@ -166,20 +166,26 @@
     .gated_clk (gated_clk)
   );
 
-  // Take ENABLE and COPIES between channels
+  // Take ENABLE and COPIES between channels: in each cycle without a capture or a pending word 0, and in the
+  // cycle in which a word 0 reaches the check stage, so that a word 0 is decided with the set of that cycle
+  // even where it abandons a capture.
+  logic take_set;
+
+  assign take_set = (state == IDLE || start) && cfg_valid;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       enable_taken <= 1'b0;
       copies_taken <= 6'd16;
       cfg_seen <= 1'b0;
-    end else if (state == IDLE && cfg_valid) begin
+    end else if (take_set) begin
       enable_taken <= cfg_enable;
       copies_taken <= cfg_copies;
       cfg_seen <= 1'b1;
     end
   end
 
-  assign copies_change = state == IDLE && cfg_valid && cfg_copies != copies_taken;
+  assign copies_change = take_set && cfg_copies != copies_taken;
 
   // Report capture only once the ownership tables match the taken COPIES, so that software which starts the
   // stream when STATUS.CAPTURE reads 1 never meets the rebuild window. The flop keeps the synchronizer's
@@ -260,8 +266,18 @@
     folded <= folded_d;
   end
 
-  // Look up ownership one stage later
-  assign owned_d = cfg_seen && enable_taken && tables_ready && folded < 7'd94 && hit[folded];
+  // Look up ownership one stage later, with the set and the tables that the port will hold as the word is
+  // resolved. The next states of the taken ENABLE and of the tables' state stand in for their values in the
+  // resolving cycle, so that the pending state keeps its decision on the registered flag alone.
+  logic enable_next;
+  logic seen_next;
+  logic ready_next;
+
+  assign enable_next = take_set ? cfg_enable : enable_taken;
+  assign seen_next = take_set || cfg_seen;
+  assign ready_next = !copies_change && table_copies == copies_taken
+                      && (tables_ready || (table_busy && table_step == 7'd95));
+  assign owned_d = seen_next && enable_next && ready_next && tables_ready && folded < 7'd94 && hit[folded];
 
   always_ff @(posedge clk) begin
     if (rst)
--- a/rtl/gcal_regs.sv
+++ b/rtl/gcal_regs.sv
@@ -388,13 +388,28 @@
   assign cfg_seen_core = cfg_seen_q;
   assign cfg_load = (cfg_toggle_core ^ cfg_seen_q) & ~core_rst;
 
+  // Clear ENABLE while the register file is in reset, whatever the toggle does. The toggle may stand where the
+  // reset puts it, and the set that the register file sends after the reset comes only once the reset ends.
+  logic apb_rst_core;
+
+  gcal_sync u_sync_apb_reset (
+    .clk (core_clk),
+    .d   (apb_rst),
+    .q   (apb_rst_core)
+  );
+
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       cfg_valid_q <= 1'b0;
       cfg_enable <= 1'b0;
-    end else if (cfg_load) begin
-      cfg_valid_q <= 1'b1;
-      cfg_enable <= hold_enable_q;
+    end else begin
+      if (cfg_load) begin
+        cfg_valid_q <= 1'b1;
+        cfg_enable <= hold_enable_q;
+      end
+      if (apb_rst_core) begin
+        cfg_enable <= 1'b0;
+      end
     end
   end
 
