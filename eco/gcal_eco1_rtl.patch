--- a/rtl/gcal.sv
+++ b/rtl/gcal.sv
@@ -59,6 +59,7 @@
   logic        ev_malformed;
   logic        ev_solved;
   logic        ev_stall;
+  logic        ev_limit;
 
   // load port
   logic         half_claim;
@@ -194,7 +195,8 @@
     .ev_overrun         (ev_overrun),
     .ev_malformed       (ev_malformed),
     .ev_solved          (ev_solved),
-    .ev_stall           (ev_stall)
+    .ev_stall           (ev_stall),
+    .ev_limit           (ev_limit)
   );
 
   // Connect the load port
@@ -449,7 +451,8 @@
     .rd_data       (gain_rd_data),
     .drain_flag    (drain_flag),
     .drain_ptr     (drain_ptr),
-    .ev_solved     (ev_solved)
+    .ev_solved     (ev_solved),
+    .ev_limit      (ev_limit)
   );
 
 endmodule
--- a/rtl/gcal_regs.sv
+++ b/rtl/gcal_regs.sv
@@ -28,7 +28,8 @@
   input  logic        ev_overrun,
   input  logic        ev_malformed,
   input  logic        ev_solved,
-  input  logic        ev_stall
+  input  logic        ev_stall,
+  input  logic        ev_limit
 );
 
   localparam logic [11:0] ADDR_ID              = 12'h000;
@@ -43,8 +44,9 @@
   localparam logic [11:0] ADDR_COUNT_MALFORMED = 12'h024;
   localparam logic [11:0] ADDR_COUNT_SOLVED    = 12'h028;
   localparam logic [11:0] ADDR_COUNT_STALL     = 12'h02C;
+  localparam logic [11:0] ADDR_COUNT_LIMIT     = 12'h030;
 
-  localparam logic [31:0] ID_VALUE = 32'h47434C01;
+  localparam logic [31:0] ID_VALUE = 32'h47434C02;
 
   localparam logic [5:0]  COPIES_RESET     = 6'd16;
   localparam logic [7:0]  ITER_LIMIT_RESET = 8'd128;
@@ -56,13 +58,15 @@
   logic [5:0]  copies_q;
   logic [7:0]  iter_limit_q;
   logic [15:0] ratio_q;
-  logic [3:0]  irq_enable_q;
-  logic [3:0]  status_q;
+  logic [4:0]  irq_enable_q;
+  logic [4:0]  status_q;
 
   logic        core_in_reset;
   logic        capture_active;
   logic [31:0] count_gray;
   logic [31:0] count_binary;
+  logic [7:0]  limit_gray;
+  logic [7:0]  limit_binary;
 
   // decode the APB phases
   logic setup;
@@ -107,11 +111,11 @@
         read_value = {16'd0, ratio_q};
       end
       ADDR_STATUS: begin
-        read_value = {22'd0, capture_active, core_in_reset, 4'd0, status_q};
+        read_value = {22'd0, capture_active, core_in_reset, 3'd0, status_q};
       end
       ADDR_IRQ_ENABLE: begin
-        in_range = apb_pwdata <= 32'd15;
-        read_value = {28'd0, irq_enable_q};
+        in_range = apb_pwdata <= 32'd31;
+        read_value = {27'd0, irq_enable_q};
       end
       ADDR_COPY_ID: begin
         read_only = 1'b1;
@@ -137,6 +141,11 @@
         core_backed = 1'b1;
         read_value = {24'd0, count_binary[31:24]};
       end
+      ADDR_COUNT_LIMIT: begin
+        read_only = 1'b1;
+        core_backed = 1'b1;
+        read_value = {24'd0, limit_binary};
+      end
       default: begin
         mapped = 1'b0;
       end
@@ -203,7 +212,7 @@
       copies_q <= COPIES_RESET;
       iter_limit_q <= ITER_LIMIT_RESET;
       ratio_q <= RATIO_RESET;
-      irq_enable_q <= 4'd0;
+      irq_enable_q <= 5'd0;
     end else begin
       if (write_ctrl) begin
         ctrl_enable_q <= apb_pwdata[0];
@@ -218,7 +227,7 @@
         ratio_q <= apb_pwdata[15:0];
       end
       if (write_irq_enable) begin
-        irq_enable_q <= apb_pwdata[3:0];
+        irq_enable_q <= apb_pwdata[4:0];
       end
     end
   end
@@ -305,6 +314,16 @@
     .q   (count_gray)
   );
 
+  logic [7:0] limit_gray_core;
+
+  gcal_sync #(
+    .WIDTH (8)
+  ) u_sync_count_limit (
+    .clk (apb_clk),
+    .d   (limit_gray_core),
+    .q   (limit_gray)
+  );
+
   // convert the counts to binary
   always_comb begin
     for (int c = 0; c < 4; c++) begin
@@ -314,6 +333,12 @@
     end
   end
 
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      limit_binary[i] = ^(limit_gray >> i);
+    end
+  end
+
   // Track the counts during an APB reset and zero them during a core reset, so neither reset looks like an
   // event. Events after the core reset but before the indication falls are then still seen.
   logic [31:0] last_gray_q;
@@ -329,18 +354,33 @@
     end
   end
 
+  logic [7:0] last_limit_gray_q;
+  logic       limit_changed;
+
+  always_ff @(posedge apb_clk) begin
+    if (apb_rst) begin
+      last_limit_gray_q <= limit_gray;
+    end else if (core_in_reset) begin
+      last_limit_gray_q <= 8'd0;
+    end else begin
+      last_limit_gray_q <= limit_gray;
+    end
+  end
+
   always_comb begin
     for (int c = 0; c < 4; c++) begin
       count_changed[c] = ~core_in_reset & (count_gray[8*c +: 8] != last_gray_q[8*c +: 8]);
     end
   end
 
+  assign limit_changed = ~core_in_reset & (limit_gray != last_limit_gray_q);
+
   // set the sticky status bits, an event winning over a clear in the same cycle
   always_ff @(posedge apb_clk) begin
     if (apb_rst) begin
-      status_q <= 4'd0;
+      status_q <= 5'd0;
     end else begin
-      status_q <= (status_q & ~({4{write_status}} & apb_pwdata[3:0])) | count_changed;
+      status_q <= (status_q & ~({5{write_status}} & apb_pwdata[4:0])) | {limit_changed, count_changed};
     end
   end
 
@@ -454,4 +494,11 @@
     .gray  (count_gray_core[31:24])
   );
 
+  gcal_gray_count u_count_limit (
+    .clk   (core_clk),
+    .clear (count_clear),
+    .step  (ev_limit & ~core_rst),
+    .gray  (limit_gray_core)
+  );
+
 endmodule
--- a/rtl/gcal_result.sv
+++ b/rtl/gcal_result.sv
@@ -36,7 +36,8 @@
   output logic [3:0]   drain_flag,
   output logic [6:0]   drain_ptr,
 
-  output logic         ev_solved
+  output logic         ev_solved,
+  output logic         ev_limit
 );
 
   logic         busy;
@@ -171,4 +172,7 @@
 
   assign ev_solved = taken && word_ant == 7'd64;
 
+  // flag a status word with either polarization not converged
+  assign ev_limit = ev_solved && !(word_data[8] && word_data[24]);
+
 endmodule
