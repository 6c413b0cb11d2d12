--- a/tb/gcal_pair_tb.sv
+++ b/tb/gcal_pair_tb.sv
@@ -22,7 +22,8 @@
   localparam logic [11:0] ADDR_COUNT_SOLVED = 12'h028;
   localparam logic [11:0] ADDR_COUNT_STALL = 12'h02C;
   localparam logic [11:0] ADDR_COUNT_LIMIT = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h4743_4C02;
+  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h034;
+  localparam logic [31:0] ID_VALUE = 32'h4743_4C03;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
   localparam logic [31:0] STATUS_CAPTURE = 32'h200;
 
@@ -869,7 +870,9 @@
       apb_check(copy, ADDR_COPIES, 32'd16);
       apb_check(copy, ADDR_COUNT_LIMIT, 32'h0);
       apb_write(copy, ADDR_COUNT_LIMIT, 32'h1, 1'b1);
-      apb_check(copy, 12'h034, 32'h0, 32'hFFFF_FFFF, 1'b1);
+      apb_check(copy, ADDR_IRQ_STATUS, 32'h0);
+      apb_write(copy, ADDR_IRQ_STATUS, 32'h1F, 1'b1);
+      apb_check(copy, 12'h038, 32'h0, 32'hFFFF_FFFF, 1'b1);
       apb_write(copy, ADDR_COPY_ID, 32'h3, 1'b1);
       apb_write(copy, ADDR_COPIES, 32'd33, 1'b1);
 
@@ -909,31 +912,49 @@
     apb_write(1, ADDR_IRQ_ENABLE, 32'h4);
     apb_idle(3);
     check_irq(1'b1, "copy 1 SOLVED enabled");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h4);
     apb_write(1, ADDR_STATUS, 32'h4);
     apb_idle(3);
     check_irq(1'b0, "copy 1 SOLVED cleared and its LIMIT not enabled");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_write(1, ADDR_IRQ_ENABLE, 32'h10);
     apb_idle(3);
     check_irq(1'b1, "copy 1 LIMIT enabled");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h10);
     apb_write(1, ADDR_STATUS, 32'hF);
     apb_idle(3);
     check_irq(1'b1, "copy 1 STATUS written with 0xF");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h10);
     apb_write(1, ADDR_STATUS, 32'h10);
     apb_idle(3);
     check_irq(1'b0, "copy 1 LIMIT cleared");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_check(1, ADDR_STATUS, 32'h200);
     apb_write(0, ADDR_IRQ_ENABLE, 32'h4);
     apb_idle(3);
     check_irq(1'b1, "copy 0 SOLVED enabled");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h4);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_write(0, ADDR_STATUS, 32'hF);
     apb_idle(3);
     check_irq(1'b0, "copy 0 STATUS written with 0xF and its LIMIT not enabled");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_write(0, ADDR_IRQ_ENABLE, 32'h10);
     apb_idle(3);
     check_irq(1'b1, "copy 0 LIMIT enabled");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h10);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_write(0, ADDR_STATUS, 32'h10);
     apb_idle(3);
     check_irq(1'b0, "copy 0 LIMIT cleared");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_check(0, ADDR_STATUS, 32'h200);
     apb_write(0, ADDR_IRQ_ENABLE, 32'h0);
     apb_write(1, ADDR_IRQ_ENABLE, 32'h0);
@@ -1014,12 +1035,18 @@
     apb_write(1, ADDR_IRQ_ENABLE, 32'h1F);
     apb_idle(3);
     check_irq(1'b0, "every bit enabled in copy 1, whose STATUS is clear");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_write(0, ADDR_IRQ_ENABLE, 32'h10);
     apb_idle(3);
     check_irq(1'b1, "copy 0 LIMIT enabled");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h10);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_write(0, ADDR_STATUS, 32'h10);
     apb_idle(3);
     check_irq(1'b0, "copy 0 LIMIT cleared");
+    apb_check(0, ADDR_IRQ_STATUS, 32'h0);
+    apb_check(1, ADDR_IRQ_STATUS, 32'h0);
     apb_check(0, ADDR_STATUS, 32'h20C);
     apb_write(0, ADDR_IRQ_ENABLE, 32'h0);
     apb_write(1, ADDR_IRQ_ENABLE, 32'h0);
