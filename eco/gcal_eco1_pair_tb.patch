--- a/tb/gcal_pair_tb.sv
+++ b/tb/gcal_pair_tb.sv
@@ -21,7 +21,8 @@
   localparam logic [11:0] ADDR_COUNT_MALFORMED = 12'h024;
   localparam logic [11:0] ADDR_COUNT_SOLVED = 12'h028;
   localparam logic [11:0] ADDR_COUNT_STALL = 12'h02C;
-  localparam logic [31:0] ID_VALUE = 32'h4743_4C01;
+  localparam logic [11:0] ADDR_COUNT_LIMIT = 12'h030;
+  localparam logic [31:0] ID_VALUE = 32'h4743_4C02;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
   localparam logic [31:0] STATUS_CAPTURE = 32'h200;
 
@@ -456,6 +457,19 @@
     return index;
   endfunction
 
+  // join the X half of one case with the Y half of another
+  function automatic int mix_case(int x_source, int y_source, string name);
+    int index;
+    int source;
+    index = new_case(name);
+    for (int word = 0; word < CHANNEL_WORDS; word++) begin
+      if (word < 32) source = (word % 2 == 0) ? x_source : y_source;
+      else source = (word < 32 + 1024) ? x_source : y_source;
+      case_vis[index * CHANNEL_WORDS + word] = case_vis[source * CHANNEL_WORDS + word];
+    end
+    return index;
+  endfunction
+
   // clocks
   task automatic run_clocks();
     fork
@@ -689,7 +703,7 @@
     if ((rdata & mask) !== value) fail($sformatf("copy %0d STATUS: %s not reached, seen %h", copy, what, rdata));
   endtask
 
-  task automatic configure(input int copy, input int copies, input logic [3:0] irq_enable);
+  task automatic configure(input int copy, input int copies, input logic [4:0] irq_enable);
     apb_write(copy, ADDR_COPIES, 32'(copies));
     apb_write(copy, ADDR_LIMIT, 32'd128);
     apb_write(copy, ADDR_RATIO, 32'd256);
@@ -767,11 +781,17 @@
     note("resets released");
   endtask
 
-  task automatic check_counts(input int copy, input int solved);
+  task automatic check_counts(input int copy, input int solved, input int limits);
     apb_check(copy, ADDR_COUNT_OVERRUN, 32'h0);
     apb_check(copy, ADDR_COUNT_MALFORMED, 32'h0);
     apb_check(copy, ADDR_COUNT_SOLVED, 32'(solved));
     apb_check(copy, ADDR_COUNT_STALL, 32'h0);
+    apb_check(copy, ADDR_COUNT_LIMIT, 32'(limits));
+  endtask
+
+  task automatic check_irq(input logic expected, input string what);
+    checks++;
+    if (irq !== expected) fail($sformatf("irq: expected %b with %s, seen %b", expected, what, irq));
   endtask
 
   // workload: each copy owns every other channel
@@ -794,15 +814,15 @@
     wait_results(80000, "pair workload");
     res_density = 0;
     apb_idle(10);
-    check_counts(0, 4);
-    check_counts(1, 4);
+    check_counts(0, 4, 0);
+    check_counts(1, 4, 0);
     apb_check(0, ADDR_STATUS, 32'h204);
     apb_check(1, ADDR_STATUS, 32'h204);
   endtask
 
   // registers of both copies, RATIO per channel, event counts, irq and a core reset
   task automatic test_regs();
-    int lim1, zero_den, near_tie, power, unit_low, unit_high;
+    int lim1, zero_den, near_tie, power, unit_low, unit_high, unit_power, power_unit;
     int unit;
     lim1 = load_case("lim1");
     zero_den = load_case("zero_den");
@@ -818,20 +838,47 @@
     unit_high = copy_case(unit, "unit_ratio_65535");
     expect_first(unit_low, 0);
     expect_first(unit_high, 65535);
+    unit_power = mix_case(unit, power, "unit_x_power_y");
+    power_unit = mix_case(power, unit, "power_x_unit_y");
+    expect_first(unit_power, 65535);
+    expect_first(power_unit, 65535);
     checks++;
     if (case_res[unit_low * RESULT_WORDS + 64] !== 96'h0001_0001 ||
         case_res[unit_high * RESULT_WORDS + 64] !== 96'h0101_0101)
       fail($sformatf("unit case: status %h at RATIO 0 and %h at RATIO 65535, the test of iteration 1 must fail and pass",
                      case_res[unit_low * RESULT_WORDS + 64], case_res[unit_high * RESULT_WORDS + 64]));
+
+    // The LIMIT counts below take lim1, near_tie and power as unconverged in both polarizations, and the
+    // mixed cases as unconverged in exactly one.
+    checks++;
+    if (case_res[lim1 * RESULT_WORDS + 64] !== 96'h0001_0001 || case_res[near_tie * RESULT_WORDS + 64] !== 96'h0001_0001 ||
+        case_res[power * RESULT_WORDS + 64] !== 96'h0001_0001)
+      fail($sformatf("status words %h (lim1), %h (near_tie) and %h (power), expected 000000000000000000010001",
+                     case_res[lim1 * RESULT_WORDS + 64], case_res[near_tie * RESULT_WORDS + 64],
+                     case_res[power * RESULT_WORDS + 64]));
+    checks++;
+    if (case_res[unit_power * RESULT_WORDS + 64] !== 96'h0001_0101 ||
+        case_res[power_unit * RESULT_WORDS + 64] !== 96'h0101_0001)
+      fail($sformatf("mixed cases: status %h and %h at RATIO 65535, expected only Y and only X unconverged",
+                     case_res[unit_power * RESULT_WORDS + 64], case_res[power_unit * RESULT_WORDS + 64]));
     initial_reset();
     irq_must_be_low = 1'b1;
     for (int copy = 0; copy < 2; copy++) begin
       apb_check(copy, ADDR_ID, ID_VALUE);
       apb_check(copy, ADDR_COPY_ID, 32'(copy));
       apb_check(copy, ADDR_COPIES, 32'd16);
-      apb_check(copy, 12'h030, 32'h0, 32'hFFFF_FFFF, 1'b1);
+      apb_check(copy, ADDR_COUNT_LIMIT, 32'h0);
+      apb_write(copy, ADDR_COUNT_LIMIT, 32'h1, 1'b1);
+      apb_check(copy, 12'h034, 32'h0, 32'hFFFF_FFFF, 1'b1);
       apb_write(copy, ADDR_COPY_ID, 32'h3, 1'b1);
       apb_write(copy, ADDR_COPIES, 32'd33, 1'b1);
+
+      // IRQ_ENABLE takes 0 to 31
+      apb_write(copy, ADDR_IRQ_ENABLE, 32'h1F);
+      apb_check(copy, ADDR_IRQ_ENABLE, 32'h1F);
+      apb_write(copy, ADDR_IRQ_ENABLE, 32'h20, 1'b1);
+      apb_check(copy, ADDR_IRQ_ENABLE, 32'h1F);
+      apb_write(copy, ADDR_IRQ_ENABLE, 32'h0);
     end
 
     // each copy keeps its own registers
@@ -848,27 +895,46 @@
     apb_idle(4);
     res_density = 15;
 
-    // one channel each, then irq from each copy alone
+    // one unconverged channel each, then irq from each copy alone
     send_owned(0, lim1);
     send_owned(1, lim1);
     wait_results(20000, "pair first channels");
+    apb_idle(6);
+    for (int copy = 0; copy < 2; copy++) begin
+      apb_check(copy, ADDR_COUNT_SOLVED, 32'd1);
+      apb_check(copy, ADDR_COUNT_LIMIT, 32'd1);
+      apb_check(copy, ADDR_STATUS, 32'h214);
+    end
     irq_must_be_low = 1'b0;
     apb_write(1, ADDR_IRQ_ENABLE, 32'h4);
     apb_idle(3);
-    checks++;
-    if (irq !== 1'b1) fail("irq: expected 1 from copy 1 SOLVED");
+    check_irq(1'b1, "copy 1 SOLVED enabled");
     apb_write(1, ADDR_STATUS, 32'h4);
     apb_idle(3);
-    checks++;
-    if (irq !== 1'b0) fail("irq: expected 0 after copy 1 STATUS cleared");
+    check_irq(1'b0, "copy 1 SOLVED cleared and its LIMIT not enabled");
+    apb_write(1, ADDR_IRQ_ENABLE, 32'h10);
+    apb_idle(3);
+    check_irq(1'b1, "copy 1 LIMIT enabled");
+    apb_write(1, ADDR_STATUS, 32'hF);
+    apb_idle(3);
+    check_irq(1'b1, "copy 1 STATUS written with 0xF");
+    apb_write(1, ADDR_STATUS, 32'h10);
+    apb_idle(3);
+    check_irq(1'b0, "copy 1 LIMIT cleared");
+    apb_check(1, ADDR_STATUS, 32'h200);
     apb_write(0, ADDR_IRQ_ENABLE, 32'h4);
     apb_idle(3);
-    checks++;
-    if (irq !== 1'b1) fail("irq: expected 1 from copy 0 SOLVED");
+    check_irq(1'b1, "copy 0 SOLVED enabled");
     apb_write(0, ADDR_STATUS, 32'hF);
     apb_idle(3);
-    checks++;
-    if (irq !== 1'b0) fail("irq: expected 0 after copy 0 STATUS cleared");
+    check_irq(1'b0, "copy 0 STATUS written with 0xF and its LIMIT not enabled");
+    apb_write(0, ADDR_IRQ_ENABLE, 32'h10);
+    apb_idle(3);
+    check_irq(1'b1, "copy 0 LIMIT enabled");
+    apb_write(0, ADDR_STATUS, 32'h10);
+    apb_idle(3);
+    check_irq(1'b0, "copy 0 LIMIT cleared");
+    apb_check(0, ADDR_STATUS, 32'h200);
     apb_write(0, ADDR_IRQ_ENABLE, 32'h0);
     apb_write(1, ADDR_IRQ_ENABLE, 32'h0);
     irq_must_be_low = 1'b1;
@@ -887,6 +953,12 @@
     send_owned(10, unit_high, 2);
     send_owned(11, power);
     wait_results(20000, "RATIO 65535 and power-of-two denominators");
+
+    // only Y unconverged, then only X, still at RATIO 65535
+    note("one polarization unconverged in copy 0");
+    send_owned(18, unit_power);
+    send_owned(20, power_unit);
+    wait_results(20000, "one polarization unconverged");
     apb_write(0, ADDR_RATIO, 32'd0);
     apb_idle(6);
     send_owned(12, unit_low, 2);
@@ -898,11 +970,19 @@
     apb_write(0, ADDR_RATIO, 32'd256);
     res_density = 0;
     apb_idle(6);
-    apb_check(0, ADDR_COUNT_SOLVED, 32'd4);
+    apb_check(0, ADDR_COUNT_SOLVED, 32'd6);
     apb_check(1, ADDR_COUNT_SOLVED, 32'd4);
     apb_check(0, ADDR_COUNT_MALFORMED, 32'd0);
     apb_check(1, ADDR_COUNT_MALFORMED, 32'd1);
-    apb_check(1, ADDR_STATUS, 32'h206);
+    apb_check(0, ADDR_COUNT_LIMIT, 32'd5);
+    apb_check(1, ADDR_COUNT_LIMIT, 32'd4);
+    apb_check(0, ADDR_STATUS, 32'h214);
+    apb_check(1, ADDR_STATUS, 32'h216);
+
+    // Clear LIMIT in both copies before copy 0 solves alone. Copy 1 then forwards the two unconverged status
+    // words of copy 0 and must neither count them nor set its own LIMIT.
+    apb_write(0, ADDR_STATUS, 32'h10);
+    apb_write(1, ADDR_STATUS, 32'h1F);
 
     // A solve of copy 0 that ends behind its held results waits as exactly one stall. Read the count
     // twice during the hold, since a count that stepped with the stalled cycles could match once.
@@ -914,16 +994,38 @@
       core_wait(2000);
       apb_check(0, ADDR_COUNT_STALL, 32'd1);
       apb_check(1, ADDR_COUNT_STALL, 32'd0);
+      apb_check(0, ADDR_COUNT_LIMIT, 32'd5);
     end
+    apb_check(0, ADDR_STATUS, 32'h20C);
     res_density = 15;
     wait_results(20000, "stall behind held results");
     res_density = 0;
     apb_idle(6);
     apb_check(0, ADDR_COUNT_STALL, 32'd1);
-    apb_check(0, ADDR_COUNT_SOLVED, 32'd6);
+    apb_check(0, ADDR_COUNT_SOLVED, 32'd8);
+    apb_check(0, ADDR_COUNT_LIMIT, 32'd7);
+    apb_check(1, ADDR_COUNT_SOLVED, 32'd4);
+    apb_check(1, ADDR_COUNT_LIMIT, 32'd4);
+    apb_check(0, ADDR_STATUS, 32'h21C);
+    apb_check(1, ADDR_STATUS, 32'h200);
+
+    // LIMIT of copy 0 alone drives irq
+    irq_must_be_low = 1'b0;
+    apb_write(1, ADDR_IRQ_ENABLE, 32'h1F);
+    apb_idle(3);
+    check_irq(1'b0, "every bit enabled in copy 1, whose STATUS is clear");
+    apb_write(0, ADDR_IRQ_ENABLE, 32'h10);
+    apb_idle(3);
+    check_irq(1'b1, "copy 0 LIMIT enabled");
+    apb_write(0, ADDR_STATUS, 32'h10);
+    apb_idle(3);
+    check_irq(1'b0, "copy 0 LIMIT cleared");
     apb_check(0, ADDR_STATUS, 32'h20C);
-    apb_write(0, ADDR_STATUS, 32'hF);
-    apb_write(1, ADDR_STATUS, 32'hF);
+    apb_write(0, ADDR_IRQ_ENABLE, 32'h0);
+    apb_write(1, ADDR_IRQ_ENABLE, 32'h0);
+    irq_must_be_low = 1'b1;
+    apb_write(0, ADDR_STATUS, 32'h1F);
+    apb_write(1, ADDR_STATUS, 32'h1F);
     res_density = 15;
 
     // core reset of both copies during their solves
@@ -944,6 +1046,7 @@
         for (int copy = 0; copy < 2; copy++) begin
           wait_status(copy, STATUS_CORE_RESET, STATUS_CORE_RESET, "CORE_RESET");
           apb_check(copy, ADDR_COUNT_SOLVED, 32'h0, 32'hFFFF_FFFF, 1'b1);
+          apb_check(copy, ADDR_COUNT_LIMIT, 32'h0, 32'hFFFF_FFFF, 1'b1);
         end
       end
     join
@@ -955,16 +1058,17 @@
       wait_status(copy, STATUS_CORE_RESET | STATUS_CAPTURE, STATUS_CAPTURE, "CAPTURE after core reset");
       apb_check(copy, ADDR_STATUS, 32'h200);
       apb_check(copy, ADDR_COUNT_SOLVED, 32'h0);
+      apb_check(copy, ADDR_COUNT_LIMIT, 32'h0);
     end
     send_owned(5, zero_den);
     send_owned(6, zero_den);
     wait_results(30000, "pair after core reset");
     res_density = 0;
     apb_idle(6);
-    check_counts(0, 1);
-    check_counts(1, 1);
-    apb_write(0, ADDR_STATUS, 32'hF);
-    apb_write(1, ADDR_STATUS, 32'hF);
+    check_counts(0, 1, 0);
+    check_counts(1, 1, 0);
+    apb_write(0, ADDR_STATUS, 32'h1F);
+    apb_write(1, ADDR_STATUS, 32'h1F);
   endtask
 
   initial begin
