--- a/rtl/gcal_regs.sv
+++ b/rtl/gcal_regs.sv
@@ -45,8 +45,9 @@
   localparam logic [11:0] ADDR_COUNT_SOLVED    = 12'h028;
   localparam logic [11:0] ADDR_COUNT_STALL     = 12'h02C;
   localparam logic [11:0] ADDR_COUNT_LIMIT     = 12'h030;
+  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h47434C02;
+  localparam logic [31:0] ID_VALUE = 32'h47434C03;
 
   localparam logic [5:0]  COPIES_RESET     = 6'd16;
   localparam logic [7:0]  ITER_LIMIT_RESET = 8'd128;
@@ -67,6 +68,10 @@
   logic [31:0] count_binary;
   logic [7:0]  limit_gray;
   logic [7:0]  limit_binary;
+  logic [4:0]  irq_status;
+
+  // the enabled events that fired, read in one access by the interrupt handler
+  assign irq_status = status_q & irq_enable_q;
 
   // decode the APB phases
   logic setup;
@@ -146,6 +151,10 @@
         core_backed = 1'b1;
         read_value = {24'd0, limit_binary};
       end
+      ADDR_IRQ_STATUS: begin
+        read_only = 1'b1;
+        read_value = {27'd0, irq_status};
+      end
       default: begin
         mapped = 1'b0;
       end
@@ -384,7 +393,7 @@
     end
   end
 
-  assign irq = |(status_q & irq_enable_q);
+  assign irq = |irq_status;
 
   // core_clk side
 
