--- a/tb/gcal_tb.sv
+++ b/tb/gcal_tb.sv
@@ -7,7 +7,7 @@
   localparam int CHANNEL_WORDS = 2080;
   localparam int RESULT_WORDS = 65;
   localparam int MAX_CASES = 20;
-  localparam int MAX_ENTRIES = 64;
+  localparam int MAX_ENTRIES = 288;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -21,8 +21,9 @@
   localparam logic [11:0] ADDR_COUNT_MALFORMED = 12'h024;
   localparam logic [11:0] ADDR_COUNT_SOLVED = 12'h028;
   localparam logic [11:0] ADDR_COUNT_STALL = 12'h02C;
+  localparam logic [11:0] ADDR_COUNT_LIMIT = 12'h030;
 
-  localparam logic [31:0] ID_VALUE = 32'h4743_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h4743_4C02;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
   localparam logic [31:0] STATUS_CAPTURE = 32'h200;
 
@@ -175,6 +176,7 @@
   int result_entry = 0;
   int free_entry = 0;
   int channels_checked = 0;
+  int limit_events = 0;
 
   // previous-cycle stream inputs
   logic prev_vis_valid = 1'b0;
@@ -344,6 +346,7 @@
       fail($sformatf("res_out: expected chan %0d ant %0d data %h (case %s), seen chan %0d ant %0d data %h",
                      entry_chan[id], entry_ant[id], expected, case_names[entry_case[id]], res_out_chan,
                      res_out_ant, res_out_data));
+    if (entry_ant[id] == RESULT_WORDS - 1 && (expected[8] == 1'b0 || expected[24] == 1'b0)) limit_events++;
     entry_ant[id]++;
     if (entry_ant[id] == RESULT_WORDS) begin
       entry_state[id] = ENTRY_DONE;
@@ -429,6 +432,9 @@
     prev_res_data = res_in_data;
   end
 
+  // The core's event counters restart at 0 in core reset.
+  always @(negedge core_rst_n) limit_events = 0;
+
   // APB-side output monitor
   always @(posedge apb_clk) begin
     if (apb_monitor_on) begin
@@ -522,12 +528,12 @@
   endtask
 
   // irq against STATUS and IRQ_ENABLE in a quiet phase
-  task automatic check_irq(input logic [3:0] enable);
+  task automatic check_irq(input logic [4:0] enable);
     logic [31:0] status;
     logic expected;
     apb_idle(2);
     read_status(status);
-    expected = |(status[3:0] & enable);
+    expected = |(status[4:0] & enable);
     apb_idle(2);
     checks++;
     if (irq !== expected)
@@ -560,12 +566,14 @@
     checks++;
     if (error !== 1'b0 || int'(rdata) < stall_min || (stall_max >= 0 && int'(rdata) > stall_max))
       fail($sformatf("COUNT_STALL: expected %0d to %0d, seen %0d (pslverr %b)", stall_min, stall_max, rdata, error));
-    note($sformatf("counts overrun %0d malformed %0d solved %0d stall %0d", overrun, malformed, solved, rdata));
+    apb_check(ADDR_COUNT_LIMIT, 32'(limit_events & 255));
+    note($sformatf("counts overrun %0d malformed %0d solved %0d stall %0d limit %0d", overrun, malformed, solved, rdata,
+                   limit_events));
   endtask
 
   // Change ownership with the stream idle, and start owned traffic only once CAPTURE reads 1, because the
   // core owns nothing while it rebuilds its ownership tables.
-  task automatic configure(input int copies, input int limit, input int ratio, input logic [3:0] irq_enable);
+  task automatic configure(input int copies, input int limit, input int ratio, input logic [4:0] irq_enable);
     apb_write(ADDR_CTRL, 32'h0);
     wait_status(STATUS_CAPTURE, 32'h0, 200, "CAPTURE low after ENABLE cleared");
     apb_write(ADDR_COPIES, 32'(copies));
@@ -813,7 +821,7 @@
     res_mode = RES_IDLE;
     apb_idle(20);
     check_counts(0, 0, 7, 0, 0);
-    apb_check(ADDR_STATUS, 32'h204);
+    apb_check(ADDR_STATUS, 32'h214);
     check_irq(4'h0);
   endtask
 
@@ -841,7 +849,9 @@
     wait_results(20000, "first channel");
     apb_idle(10);
     apb_check(ADDR_COUNT_SOLVED, 32'd1);
-    apb_write(ADDR_STATUS, 32'hF);
+    apb_check(ADDR_COUNT_LIMIT, 32'd1);
+    apb_check(ADDR_STATUS, 32'h14, 32'h14);
+    apb_write(ADDR_STATUS, 32'h1F);
     irq_must_be_low = 1'b1;
     check_irq(4'hF);
 
@@ -861,7 +871,9 @@
         wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 4, "CORE_RESET during core reset");
         apb_check(ADDR_COUNT_SOLVED, 32'h0, 32'hFFFF_FFFF, 1'b1);
         apb_check(ADDR_COUNT_OVERRUN, 32'h0, 32'hFFFF_FFFF, 1'b1);
+        apb_check(ADDR_COUNT_LIMIT, 32'h0, 32'hFFFF_FFFF, 1'b1);
         apb_write(ADDR_COUNT_STALL, 32'h0, 1'b1);
+        apb_write(ADDR_COUNT_LIMIT, 32'h0, 1'b1);
         apb_check(ADDR_RATIO, 32'd256);
         apb_check(ADDR_COPIES, 32'd32);
 
@@ -885,6 +897,7 @@
     // the core asks for the set again and its counters restart without events
     wait_status(STATUS_CORE_RESET | STATUS_CAPTURE, STATUS_CAPTURE, 200, "CAPTURE after core reset");
     apb_check(ADDR_COUNT_SOLVED, 32'h0);
+    apb_check(ADDR_COUNT_LIMIT, 32'h0);
     apb_check(ADDR_STATUS, 32'h200);
     check_irq(4'hF);
 
@@ -898,6 +911,7 @@
     // core reset during a load, the rest of the channel arrives after it
     apb_idle(10);
     apb_write(ADDR_STATUS, 32'hF);
+    apb_check(ADDR_STATUS, 32'h210);
     irq_must_be_low = 1'b1;
     fork
       begin
@@ -919,6 +933,8 @@
       end
     join
     wait_status(STATUS_CORE_RESET | STATUS_CAPTURE, STATUS_CAPTURE, 200, "CAPTURE after core reset in a load");
+    apb_check(ADDR_STATUS, 32'h210);
+    apb_write(ADDR_STATUS, 32'h10);
     apb_check(ADDR_STATUS, 32'h200);
     check_irq(4'hF);
     irq_must_be_low = 1'b0;
@@ -927,6 +943,7 @@
     apb_idle(10);
     check_counts(0, 0, 1, 0, 0);
     apb_write(ADDR_STATUS, 32'hF);
+    apb_check(ADDR_STATUS, 32'h210);
     irq_must_be_low = 1'b1;
     check_irq(4'hF);
 
@@ -981,15 +998,16 @@
     // the waiting channel is solved with ITER_LIMIT 2, bit-exact, and both leave normally
     wait_results(solve_cycles(rand5) + solve_cycles(lim2), "solves across APB reset");
     apb_idle(10);
-    apb_check(ADDR_STATUS, 32'h4);
+    apb_check(ADDR_STATUS, 32'h14);
     apb_check(ADDR_COUNT_SOLVED, 32'd3);
+    apb_check(ADDR_COUNT_LIMIT, 32'd2);
 
     // configuration written while ENABLE is 0 does not restart capture
     apb_write(ADDR_COPIES, 32'd32);
     apb_write(ADDR_LIMIT, 32'd128);
     apb_write(ADDR_RATIO, 32'd256);
     apb_idle(20);
-    apb_check(ADDR_STATUS, 32'h4);
+    apb_check(ADDR_STATUS, 32'h14);
     send_words(259, lim1, 0, CHANNEL_WORDS - 1, 0);
     core_wait(3000);
     apb_check(ADDR_COUNT_OVERRUN, 32'd0);
@@ -1031,6 +1049,21 @@
     check_counts(0, 0, solved, 0, 0);
   endtask
 
+  // Read STATUS until SOLVED is set, and check that LIMIT never shows without SOLVED or the other way round,
+  // because both events are counted in the cycle that the status word leaves.
+  task automatic watch_solved_limit(input longint max_cycles);
+    logic [31:0] status;
+    longint start;
+    start = core_cycle;
+    do begin
+      read_status(status);
+      checks++;
+      if (status[4] !== status[2]) fail($sformatf("STATUS: SOLVED and LIMIT apart, seen %h", status));
+    end while (status[2] !== 1'b1 && core_cycle - start < max_cycles);
+    checks++;
+    if (status[2] !== 1'b1) fail("STATUS: SOLVED not seen while watching for LIMIT");
+  endtask
+
   // regs: reset values, ranges, errors, W1C and irq sources
   task automatic reg_rw(input logic [11:0] address, input logic [31:0] good, input logic [31:0] bad,
                         input logic [31:0] restore);
@@ -1066,6 +1099,7 @@
     apb_check(ADDR_COUNT_MALFORMED, 32'h0);
     apb_check(ADDR_COUNT_SOLVED, 32'h0);
     apb_check(ADDR_COUNT_STALL, 32'h0);
+    apb_check(ADDR_COUNT_LIMIT, 32'h0);
     note("reset values checked");
 
     // ranges with no effect on error
@@ -1079,8 +1113,9 @@
     reg_rw(ADDR_RATIO, 32'd0, 32'h1_0000, 32'h100);
     reg_rw(ADDR_RATIO, 32'hFFFF, 32'h1_0000, 32'h100);
     reg_rw(ADDR_RATIO, 32'hA5A5, 32'hFFFF_FFFF, 32'h100);
-    reg_rw(ADDR_IRQ_ENABLE, 32'hF, 32'h10, 32'h0);
-    reg_rw(ADDR_IRQ_ENABLE, 32'h5, 32'hFFFF_FFF5, 32'h0);
+    reg_rw(ADDR_IRQ_ENABLE, 32'h1F, 32'h20, 32'h0);
+    reg_rw(ADDR_IRQ_ENABLE, 32'h10, 32'h30, 32'h0);
+    reg_rw(ADDR_IRQ_ENABLE, 32'h15, 32'hFFFF_FFF5, 32'h0);
     apb_write(ADDR_CTRL, 32'h1);
     apb_check(ADDR_CTRL, 32'h1);
     wait_status(STATUS_CAPTURE, STATUS_CAPTURE, 100, "CAPTURE after ENABLE");
@@ -1095,14 +1130,16 @@
     apb_write(ADDR_COUNT_MALFORMED, 32'h5, 1'b1);
     apb_write(ADDR_COUNT_SOLVED, 32'h5, 1'b1);
     apb_write(ADDR_COUNT_STALL, 32'h5, 1'b1);
+    apb_write(ADDR_COUNT_LIMIT, 32'h5, 1'b1);
     apb_check(ADDR_ID, ID_VALUE);
     apb_check(ADDR_COPY_ID, 32'd21);
     apb_check(ADDR_COUNT_SOLVED, 32'h0);
+    apb_check(ADDR_COUNT_LIMIT, 32'h0);
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
     apb_check(ADDR_STATUS, 32'h0);
 
     // unmapped addresses
-    unmapped = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[index]) begin
       apb_check(unmapped[index], 32'h0, 32'hFFFF_FFFF, 1'b1);
       apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
@@ -1114,39 +1151,48 @@
     // events with every enable off
     configure(32, 128, 256, 4'h0);
     send_owned(21, lim1, 0, 1'b1, id);
+    watch_solved_limit(20000);
     wait_results(20000, "SOLVED event");
     apb_idle(6);
-    apb_check(ADDR_STATUS, 32'h204);
+    apb_check(ADDR_STATUS, 32'h214);
     send_words(53, lim1, 0, 9, 0);
     send_owned(85, lim1, 0, 1'b0, id);
     wait_results(20000, "MALFORMED event");
     apb_idle(6);
-    apb_check(ADDR_STATUS, 32'h206);
+    apb_check(ADDR_STATUS, 32'h216);
     send_owned(117, thr_a, 0, 1'b1, id);
     send_owned(149, lim1, 0, 1'b1, id);
     send_words(181, lim1, 0, 15, 0);
     wait_results(solve_cycles(thr_a) + 4000, "OVERRUN event");
     apb_idle(6);
-    apb_check(ADDR_STATUS, 32'h207);
+    apb_check(ADDR_STATUS, 32'h217);
     check_counts(1, 1, 4, 0, 0);
     note("events seen with irq held low");
 
     // each source alone, then clear
     irq_must_be_low = 1'b0;
-    for (int source = 0; source < 4; source++) begin
+    for (int source = 0; source < 5; source++) begin
       apb_write(ADDR_IRQ_ENABLE, 32'(1 << source));
-      check_irq(4'(1 << source));
+      check_irq(5'(1 << source));
     end
-    apb_write(ADDR_IRQ_ENABLE, 32'hF);
-    check_irq(4'hF);
+    checks++;
+    if (irq !== 1'b1) fail("irq: expected 1 from LIMIT with IRQ_ENABLE[4] alone");
+    apb_write(ADDR_IRQ_ENABLE, 32'h1F);
+    check_irq(5'h1F);
     for (int source = 0; source < 3; source++) begin
       apb_write(ADDR_STATUS, 32'(1 << source) | 32'hFFFF_FF00);
-      apb_check(ADDR_STATUS, 32'h200 | (32'h7 & ~((32'h2 << source) - 1)));
-      check_irq(4'hF);
+      apb_check(ADDR_STATUS, 32'h210 | (32'h7 & ~((32'h2 << source) - 1)));
+      check_irq(5'h1F);
     end
     checks++;
+    if (irq !== 1'b1) fail("irq: expected 1 with LIMIT alone left in STATUS");
+    apb_write(ADDR_STATUS, 32'hFFFF_FFF0);
+    apb_check(ADDR_STATUS, 32'h200);
+    check_irq(5'h1F);
+    checks++;
     if (irq !== 1'b0) fail("irq: expected 0 after every sticky bit cleared");
     apb_check(ADDR_COUNT_SOLVED, 32'd4);
+    apb_check(ADDR_COUNT_LIMIT, 32'd4);
   endtask
 
   // errors: overrun, malformed, foreign and ignored words
@@ -1221,7 +1267,7 @@
     res_mode = RES_IDLE;
     apb_idle(10);
     check_counts(overrun, malformed, 4, 0, 0);
-    apb_check(ADDR_STATUS, 32'h206);
+    apb_check(ADDR_STATUS, 32'h216);
     check_irq(4'h3);
     checks++;
     if (irq !== 1'b1) fail("irq: expected 1 after MALFORMED with IRQ_ENABLE[1]");
@@ -1292,8 +1338,9 @@
     res_mode = RES_IDLE;
     apb_idle(10);
     check_counts(0, 0, 4, int'(stall_before) + 1, int'(stall_before) + 1);
-    apb_check(ADDR_STATUS, 32'h20C);
-    apb_write(ADDR_STATUS, 32'hC);
+    apb_check(ADDR_STATUS, 32'h21C);
+    apb_write(ADDR_STATUS, 32'h1C);
+    apb_check(ADDR_STATUS, 32'h200);
   endtask
 
   // Word 0 of a new owned channel in every cycle, from before the half of after_id can be free until a
@@ -1597,7 +1644,7 @@
                      ITERATION_X_ALONE_CYCLES));
     apb_idle(10);
     check_counts(0, 0, 4, 0, 0);
-    apb_check(ADDR_STATUS, 32'h204);
+    apb_check(ADDR_STATUS, 32'h214);
   endtask
 
   // ratio: RATIO changed between back-to-back channels, power-of-two denominators
@@ -1639,7 +1686,46 @@
     res_mode = RES_IDLE;
     apb_idle(10);
     check_counts(0, 0, 8, 0, 0);
-    apb_check(ADDR_STATUS, 32'h204);
+    apb_check(ADDR_STATUS, 32'h214);
+  endtask
+
+  // wrap: COUNT_LIMIT and COUNT_SOLVED through 255 and 0, with 258 channels that stop at LIMIT 1
+  task automatic test_wrap();
+    int lim1;
+    int id;
+    lim1 = load_case("lim1");
+    copy_id = 5'd0;
+    initial_reset();
+    configure(1, 1, 256, 5'h10);
+    res_mode = RES_IDLE;
+    for (int channel = 0; channel < 255; channel++) send_owned(1000 + channel, lim1, 0, 1'b1, id);
+    wait_results(solve_cycles(lim1), "wrap, first 255 channels");
+    apb_idle(10);
+    check_counts(0, 0, 255, 0, 0);
+    apb_write(ADDR_STATUS, 32'h1F);
+    apb_check(ADDR_STATUS, 32'h200);
+    check_irq(5'h10);
+    checks++;
+    if (irq !== 1'b0) fail("irq: expected 0 after LIMIT cleared at a count of 255");
+
+    // the count's step from 255 to 0 is an event
+    send_owned(1255, lim1, 0, 1'b1, id);
+    wait_results(solve_cycles(lim1), "wrap, channel 256");
+    apb_idle(10);
+    checks++;
+    if (limit_events != 256) fail($sformatf("wrap: %0d LIMIT events expected, 256 counted", limit_events));
+    check_counts(0, 0, 256, 0, 0);
+    apb_check(ADDR_STATUS, 32'h214);
+    check_irq(5'h10);
+    checks++;
+    if (irq !== 1'b1) fail("irq: expected 1 after COUNT_LIMIT wrapped to 0");
+    apb_write(ADDR_STATUS, 32'h1F);
+    send_owned(1256, lim1, 0, 1'b1, id);
+    send_owned(1257, lim1, 0, 1'b1, id);
+    wait_results(2 * solve_cycles(lim1), "wrap, channels 257 and 258");
+    apb_idle(10);
+    check_counts(0, 0, 258, 0, 0);
+    apb_check(ADDR_STATUS, 32'h214);
   endtask
 
   longint watchdog_cycles = 2_000_000;
@@ -1670,6 +1756,7 @@
       "odd": watchdog_cycles = 130_000;
       "iteration": watchdog_cycles = 60_000;
       "ratio": watchdog_cycles = 40_000;
+      "wrap": watchdog_cycles = 700_000;
       default: watchdog_cycles = 1000;
     endcase
     case (test_name)
@@ -1683,6 +1770,7 @@
       "odd": test_odd();
       "iteration": test_iteration();
       "ratio": test_ratio();
+      "wrap": test_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_wait(20);
