--- a/tb/gcal_tb.sv
+++ b/tb/gcal_tb.sv
@@ -22,8 +22,9 @@
   localparam logic [11:0] ADDR_COUNT_SOLVED = 12'h028;
   localparam logic [11:0] ADDR_COUNT_STALL = 12'h02C;
   localparam logic [11:0] ADDR_COUNT_LIMIT = 12'h030;
+  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h4743_4C02;
+  localparam logic [31:0] ID_VALUE = 32'h4743_4C03;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
   localparam logic [31:0] STATUS_CAPTURE = 32'h200;
 
@@ -1100,6 +1101,7 @@
     apb_check(ADDR_COUNT_SOLVED, 32'h0);
     apb_check(ADDR_COUNT_STALL, 32'h0);
     apb_check(ADDR_COUNT_LIMIT, 32'h0);
+    apb_check(ADDR_IRQ_STATUS, 32'h0);
     note("reset values checked");
 
     // ranges with no effect on error
@@ -1131,6 +1133,7 @@
     apb_write(ADDR_COUNT_SOLVED, 32'h5, 1'b1);
     apb_write(ADDR_COUNT_STALL, 32'h5, 1'b1);
     apb_write(ADDR_COUNT_LIMIT, 32'h5, 1'b1);
+    apb_write(ADDR_IRQ_STATUS, 32'h1F, 1'b1);
     apb_check(ADDR_ID, ID_VALUE);
     apb_check(ADDR_COPY_ID, 32'd21);
     apb_check(ADDR_COUNT_SOLVED, 32'h0);
@@ -1139,7 +1142,7 @@
     apb_check(ADDR_STATUS, 32'h0);
 
     // unmapped addresses
-    unmapped = '{12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h03C, 12'h038, 12'h040, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[index]) begin
       apb_check(unmapped[index], 32'h0, 32'hFFFF_FFFF, 1'b1);
       apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
@@ -1728,6 +1731,264 @@
     apb_check(ADDR_STATUS, 32'h214);
   endtask
 
+  // irq_status: IRQ_STATUS of release 1.2 against STATUS and IRQ_ENABLE for each of the 32 patterns of the five
+  // sticky bits, each set by real events, and each of the 32 enable masks; irq against IRQ_STATUS at every
+  // point; writes to IRQ_STATUS refused without effect; reads while the core is in reset never fail.
+  localparam int IRQS_COPIES = 8;
+  localparam int IRQS_COPY = 5;
+  int irqs_chan = 0;
+  int irqs_lim1 = 0;
+  int irqs_thr_a = 0;
+  logic [4:0] irqs_status = '0;
+
+  function automatic int irqs_owned();
+    while (irqs_chan % IRQS_COPIES != IRQS_COPY) irqs_chan++;
+    irqs_chan++;
+    return irqs_chan - 1;
+  endfunction
+
+  function automatic int irqs_foreign();
+    while (irqs_chan % IRQS_COPIES == IRQS_COPY) irqs_chan++;
+    irqs_chan++;
+    return irqs_chan - 1;
+  endfunction
+
+  // one point: STATUS and IRQ_ENABLE read back, IRQ_STATUS against both and against the expected value, irq
+  task automatic irqs_point(input logic [4:0] pattern, input logic [4:0] mask, input logic [31:0] status_expected,
+                            input logic [31:0] status_mask, input string where);
+    logic [31:0] status;
+    logic [31:0] enable;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic error_status;
+    logic error_enable;
+    logic error_value;
+    logic irq_seen;
+    apb_read(ADDR_STATUS, status, error_status);
+    apb_read(ADDR_IRQ_ENABLE, enable, error_enable);
+    apb_read(ADDR_IRQ_STATUS, value, error_value);
+    irq_seen = irq;
+    expected = {27'd0, pattern & mask};
+    checks++;
+    if (error_status !== 1'b0 || error_enable !== 1'b0 || error_value !== 1'b0)
+      fail($sformatf("irq_status %s: pslverr on a read, STATUS %b IRQ_ENABLE %b IRQ_STATUS %b", where, error_status,
+                     error_enable, error_value));
+    checks++;
+    if ((status & status_mask) !== (status_expected & status_mask) || enable !== {27'd0, mask})
+      fail($sformatf("irq_status %s: STATUS %h (expected %h under %h), IRQ_ENABLE %h (expected %h)", where, status,
+                     status_expected, status_mask, enable, mask));
+    checks++;
+    if (value !== expected)
+      fail($sformatf("IRQ_STATUS %s: expected %h for sticky bits %h and IRQ_ENABLE %h, seen %h", where, expected,
+                     pattern, mask, value));
+    checks++;
+    if (value !== (status & enable & 32'h1F))
+      fail($sformatf("IRQ_STATUS %s: %h is not STATUS %h AND IRQ_ENABLE %h", where, value, status, enable));
+    checks++;
+    if (irq_seen !== (value != 32'h0))
+      fail($sformatf("irq %s: %b with IRQ_STATUS %h (sticky bits %h, IRQ_ENABLE %h)", where, irq_seen, value, pattern,
+                     mask));
+  endtask
+
+  // every enable mask against the sticky bits as they stand
+  task automatic irqs_masks(input logic [4:0] pattern, input logic [31:0] status_expected,
+                            input logic [31:0] status_mask, input string where);
+    for (int mask = 0; mask < 32; mask++) begin
+      apb_write(ADDR_IRQ_ENABLE, 32'(mask));
+      irqs_point(pattern, 5'(mask), status_expected, status_mask, where);
+    end
+  endtask
+
+  // writes to IRQ_STATUS answer pslverr and change nothing
+  task automatic irqs_writes(input logic [4:0] pattern, input logic [4:0] mask, input logic [31:0] status_expected,
+                             input logic [31:0] status_mask, input string where);
+    logic [31:0] values [5];
+    values = '{32'h0000_001F, 32'h0000_0000, 32'hFFFF_FFFF, {27'h7FF_FFFF, ~mask}, {27'($urandom), 5'(pattern & mask)}};
+    apb_write(ADDR_IRQ_ENABLE, 32'(mask));
+    foreach (values[index]) begin
+      apb_write(ADDR_IRQ_STATUS, values[index], 1'b1);
+      irqs_point(pattern, mask, status_expected, status_mask, $sformatf("%s after a write of %h", where, values[index]));
+    end
+  endtask
+
+  // wait until the events are seen in apb_clk and check that STATUS holds exactly the bits expected
+  task automatic irqs_settle(input logic [4:0] raised, input string what);
+    logic [31:0] status;
+    apb_idle(10);
+    read_status(status);
+    irqs_status = irqs_status | raised;
+    checks++;
+    if (status !== (STATUS_CAPTURE | 32'(irqs_status)))
+      fail($sformatf("irq_status: after %s STATUS expected %h, seen %h", what, STATUS_CAPTURE | 32'(irqs_status),
+                     status));
+    note($sformatf("irq_status: %s raised, STATUS %h", what, status));
+  endtask
+
+  // MALFORMED alone: a capture abandoned by word 0 of a foreign channel, which is then only forwarded
+  task automatic irqs_malformed();
+    wait_half_free();
+    send_words(irqs_owned(), irqs_lim1, 0, 9, 0);
+    send_words(irqs_foreign(), -1, 0, 0, 0);
+    irqs_settle(5'h02, "MALFORMED");
+  endtask
+
+  // SOLVED and LIMIT: a channel that stops unconverged at ITER_LIMIT 1
+  task automatic irqs_solved();
+    int id;
+    send_owned(irqs_owned(), irqs_lim1, 0, 1'b1, id);
+    wait_results(solve_cycles(irqs_lim1), "irq_status SOLVED and LIMIT");
+    irqs_settle(5'h14, "SOLVED and LIMIT");
+  endtask
+
+  // OVERRUN: word 0 of an owned channel while thr_a is solved and lim1 waits in the other half; both then
+  // leave unconverged, so SOLVED and LIMIT come with it
+  task automatic irqs_overrun();
+    int id;
+    send_owned(irqs_owned(), irqs_thr_a, 0, 1'b1, id);
+    send_owned(irqs_owned(), irqs_lim1, 0, 1'b1, id);
+    send_words(irqs_owned(), irqs_lim1, 0, 15, 0);
+    wait_results(solve_cycles(irqs_thr_a) + solve_cycles(irqs_lim1), "irq_status OVERRUN");
+    irqs_settle(5'h15, "OVERRUN, SOLVED and LIMIT");
+  endtask
+
+  // STALL: the second of two channels finishes its solve while upstream traffic holds the first one's words
+  task automatic irqs_stall();
+    int first;
+    int second;
+    longint hold_until;
+    res_mode = RES_HOLD;
+    send_owned(irqs_owned(), irqs_lim1, 0, 1'b1, first);
+    send_owned(irqs_owned(), irqs_lim1, 0, 1'b1, second);
+    hold_until = core_cycle + solve_cycles(irqs_lim1);
+    while (core_cycle < hold_until) core_step();
+    checks++;
+    if (entry_state[first] != ENTRY_PENDING) fail("irq_status: results left while res_in_valid was held high");
+    res_mode = RES_IDLE;
+    wait_results(2 * solve_cycles(irqs_lim1), "irq_status STALL");
+    irqs_settle(5'h1C, "STALL, SOLVED and LIMIT");
+  endtask
+
+  // bring the sticky bits to a pattern: raise the events of its bits that are clear, with every enable off
+  // and irq held low, then clear the bits outside it by writing 1
+  task automatic irqs_make(input logic [4:0] pattern);
+    logic [4:0] need;
+    apb_write(ADDR_IRQ_ENABLE, 32'h0);
+    irq_must_be_low = 1'b1;
+    need = pattern & ~irqs_status;
+    if (need[0]) irqs_overrun();
+    need = pattern & ~irqs_status;
+    if (need[3]) irqs_stall();
+    need = pattern & ~irqs_status;
+    if (need[2] || need[4]) irqs_solved();
+    need = pattern & ~irqs_status;
+    if (need[1]) irqs_malformed();
+    if ((irqs_status & ~pattern) != 5'h0) begin
+      apb_write(ADDR_STATUS, 32'(irqs_status & ~pattern));
+      irqs_status = irqs_status & pattern;
+    end
+    apb_check(ADDR_STATUS, STATUS_CAPTURE | 32'(pattern));
+    irq_must_be_low = 1'b0;
+  endtask
+
+  // hold the core in reset: IRQ_STATUS reads without pslverr under every mask, also in the first APB cycle
+  // after core_rst_n rises, and the reset sets no sticky bit
+  task automatic irqs_core_reset(input logic [4:0] pattern);
+    logic [31:0] rdata;
+    logic error;
+    logic irq_seen;
+    logic [4:0] mask;
+    core_step();
+    core_rst_n = 1'b0;
+    core_fall_cycle = core_cycle;
+    cancel_entries();
+    note($sformatf("irq_status: core_rst_n asserted with sticky bits %h, held while IRQ_STATUS is read", pattern));
+    apb_idle(3);
+    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 10, "CORE_RESET during core reset");
+    apb_check(ADDR_COUNT_SOLVED, 32'h0, 32'hFFFF_FFFF, 1'b1);
+    irqs_masks(pattern, STATUS_CORE_RESET | 32'(pattern), ~STATUS_CAPTURE, "in core reset");
+    irqs_writes(pattern, 5'h0D, STATUS_CORE_RESET | 32'(pattern), ~STATUS_CAPTURE, "in core reset");
+    apb_check(ADDR_COUNT_SOLVED, 32'h0, 32'hFFFF_FFFF, 1'b1);
+    checks++;
+    if (core_rst_n !== 1'b0) fail("irq_status: core_rst_n not held low through the reads");
+    mask = 5'h1B;
+    apb_write(ADDR_IRQ_ENABLE, 32'(mask));
+
+    // release and read IRQ_STATUS in the first APB cycle after it
+    core_step();
+    core_rst_n = 1'b1;
+    core_rise_cycle = core_cycle;
+    note("irq_status: core_rst_n released");
+    apb_lock.get(1);
+    @(posedge apb_clk);
+    #(APB_DRIVE_NS);
+    apb_transfer_now(1'b0, ADDR_IRQ_STATUS, 32'h0, rdata, error);
+    irq_seen = irq;
+    apb_lock.put(1);
+    checks++;
+    if (error !== 1'b0 || rdata !== {27'd0, pattern & mask})
+      fail($sformatf("IRQ_STATUS in the first APB cycle after core reset: expected pslverr 0 data %h, seen %b %h",
+                     pattern & mask, error, rdata));
+    checks++;
+    if (irq_seen !== (rdata != 32'h0))
+      fail($sformatf("irq in the first APB cycle after core reset: %b with IRQ_STATUS %h", irq_seen, rdata));
+    wait_status(STATUS_CORE_RESET | STATUS_CAPTURE, STATUS_CAPTURE, 200, "CAPTURE after core reset");
+    apb_idle(10);
+    irqs_point(pattern, mask, STATUS_CAPTURE | 32'(pattern), 32'hFFFF_FFFF, "after core reset");
+  endtask
+
+  task automatic test_irq_status();
+    logic [1:0] pairs [4];
+    logic [4:0] pattern;
+    int count;
+    irqs_lim1 = load_case("lim1");
+    irqs_thr_a = load_case("thr_a");
+    checks++;
+    if (case_conv_x[irqs_lim1] != 0 || case_conv_x[irqs_thr_a] != 0)
+      fail("irq_status: lim1 and thr_a do not stop unconverged, so they would not raise LIMIT");
+    copy_id = 5'(IRQS_COPY);
+    initial_reset();
+    res_mode = RES_IDLE;
+    irq_must_be_low = 1'b1;
+    apb_check(ADDR_ID, ID_VALUE);
+    apb_check(ADDR_IRQ_STATUS, 32'h0);
+    configure(IRQS_COPIES, 1, 256, 5'h0);
+    irq_must_be_low = 1'b0;
+
+    // no event yet
+    irqs_status = 5'h0;
+    irqs_masks(5'h0, STATUS_CAPTURE, 32'hFFFF_FFFF, "before any event");
+    irqs_writes(5'h0, 5'h1A, STATUS_CAPTURE, 32'hFFFF_FFFF, "before any event");
+    note("irq_status: IRQ_STATUS reads 0 under every mask before any event");
+
+    // Visit the 32 patterns so that OVERRUN and STALL, whose events cost most, are raised seldom: by
+    // {OVERRUN, STALL}, then {SOLVED, LIMIT}, then MALFORMED, each set before clear.
+    pairs = '{2'b11, 2'b10, 2'b01, 2'b00};
+    count = 0;
+    foreach (pairs[outer])
+      foreach (pairs[middle])
+        for (int malformed = 1; malformed >= 0; malformed--) begin
+          pattern = {pairs[middle][0], pairs[outer][0], pairs[middle][1], 1'(malformed), pairs[outer][1]};
+          irqs_make(pattern);
+          irqs_masks(pattern, STATUS_CAPTURE | 32'(pattern), 32'hFFFF_FFFF, $sformatf("at sticky bits %h", pattern));
+          irqs_writes(pattern, (count % 2) ? 5'h15 : 5'h0A, STATUS_CAPTURE | 32'(pattern), 32'hFFFF_FFFF,
+                      $sformatf("at sticky bits %h", pattern));
+          count++;
+          note($sformatf("irq_status: sticky bits %h checked under all 32 masks and 5 refused writes (%0d of 32)",
+                         pattern, count));
+          if (pattern == 5'h1F || pattern == 5'h0A) irqs_core_reset(pattern);
+        end
+
+    // the refused writes reached no other register
+    apb_check(ADDR_ID, ID_VALUE);
+    apb_check(ADDR_CTRL, 32'h1);
+    apb_check(ADDR_COPIES, 32'(IRQS_COPIES));
+    apb_check(ADDR_STATUS, STATUS_CAPTURE);
+    apb_write(ADDR_IRQ_ENABLE, 32'h0);
+    check_irq(5'h0);
+    checks++;
+    if (irq !== 1'b0) fail("irq: expected 0 at the end of irq_status");
+  endtask
+
   longint watchdog_cycles = 2_000_000;
 
   initial begin
@@ -1757,6 +2018,7 @@
       "iteration": watchdog_cycles = 60_000;
       "ratio": watchdog_cycles = 40_000;
       "wrap": watchdog_cycles = 700_000;
+      "irq_status": watchdog_cycles = 400_000;
       default: watchdog_cycles = 1000;
     endcase
     case (test_name)
@@ -1771,6 +2033,7 @@
       "iteration": test_iteration();
       "ratio": test_ratio();
       "wrap": test_wrap();
+      "irq_status": test_irq_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_wait(20);
