// APB reset alone and capture

module gcal_apb_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF_NS = 0.37035;
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_PERIOD_NS = 2.0 * APB_HALF_NS;
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 1.0;
  localparam int CHANNEL_WORDS = 2080;
  localparam int RESULT_WORDS = 65;
  localparam int COPIES = 4;
  localparam int WRITE_GAP = 12;
  localparam int SHORT_RESET_CYCLES = 6;
  localparam int HELD_RESET_CYCLES = 300;
  localparam int STREAM_DELAY = 10;
  localparam int RESET_INTO_CHANNEL = 1000;
  localparam int SETTLE_CYCLES = 6000;
  localparam int MAX_READS = 4096;
  localparam int MAX_REPORTS = 200;
  localparam longint WATCHDOG_CYCLES = 150_000;

  // A core-side fall reaches STATUS through a two-flop synchronizer, so a read whose setup phase
  // comes this many apb_clk cycles after the end of a capture must see it with a cycle to spare.
  localparam int CAPTURE_FALL_CYCLES = 6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COPIES = 12'h008;
  localparam logic [11:0] ADDR_ITER_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_RATIO = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_COUNT_OVERRUN = 12'h020;
  localparam logic [11:0] ADDR_COUNT_MALFORMED = 12'h024;
  localparam logic [11:0] ADDR_COUNT_SOLVED = 12'h028;
  localparam logic [11:0] ADDR_COUNT_STALL = 12'h02C;
  localparam logic [11:0] ADDR_COUNT_LIMIT = 12'h030;

  // Register map of the release under test, chosen by +release=. Release 1.0 has no LIMIT event, so neither
  // STATUS bit 4 nor COUNT_LIMIT, and each release before 1.2 has an ID of its own.
  logic [31:0] id_value = 32'h4743_4C03;
  logic [31:0] status_sticky = 32'h01F;
  bit          has_limit = 1'b1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
  localparam logic [31:0] STATUS_CAPTURE = 32'h200;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [4:0]   copy_id = 5'd0;
  logic         vis_in_valid = 1'b0;
  logic [14:0]  vis_in_chan = '0;
  logic [11:0]  vis_in_word = '0;
  logic [127:0] vis_in_data = '0;
  logic         vis_out_valid;
  logic [14:0]  vis_out_chan;
  logic [11:0]  vis_out_word;
  logic [127:0] vis_out_data;
  logic         res_in_valid = 1'b0;
  logic [14:0]  res_in_chan = '0;
  logic [6:0]   res_in_ant = '0;
  logic [95:0]  res_in_data = '0;
  logic         res_out_valid;
  logic [14:0]  res_out_chan;
  logic [6:0]   res_out_ant;
  logic [95:0]  res_out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  gcal dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // bench state
  int      errors = 0;
  int      checks = 0;
  int      case_errors = 0;
  longint  core_cycle = 0;
  string   case_label = "setup";
  realtime apb_drive_time = -1.0;
  realtime last_setup_edge = 0.0;
  realtime last_access_edge = 0.0;

  logic [127:0] case_vis [CHANNEL_WORDS];
  logic [95:0]  case_res [RESULT_WORDS];
  logic [31:0]  case_cfg [6];

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.3f ns, core cycle %0d, case %s: %s", $realtime, core_cycle, case_label, message);
    if (errors == MAX_REPORTS)
      $display("ERROR further failed checks are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("apb-reset: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void expect_true(bit ok, string message);
    checks++;
    if (!ok)
      fail(message);
  endfunction

  // core-domain monitor
  bit           forward_armed = 1'b0;
  logic         prev_vis_valid = 1'b0;
  logic [14:0]  prev_vis_chan = '0;
  logic [11:0]  prev_vis_word = '0;
  logic [127:0] prev_vis_data = '0;
  int           expect_chan = -1;
  int           results_seen = 0;
  longint       first_result_cycle = -1;
  longint       last_result_cycle = -1;
  int           stray_words = 0;
  longint       stray_first_cycle = -1;
  longint       stray_last_cycle = -1;
  string        stray_channels = "";

  function automatic void check_result_word();
    checks++;
    if ($isunknown({res_out_chan, res_out_ant, res_out_data})) begin
      fail($sformatf("res_out word with unknown fields: chan %h ant %h data %h", res_out_chan, res_out_ant,
                     res_out_data));
      return;
    end
    // Report the first and the status word of a channel that must not leave, and count the rest.
    if (int'(res_out_chan) != expect_chan) begin
      if (stray_words == 0)
        stray_first_cycle = core_cycle;
      stray_last_cycle = core_cycle;
      stray_words++;
      if (res_out_ant == 7'd0)
        stray_channels = {stray_channels, $sformatf(" %0d", res_out_chan)};
      if (res_out_ant == 7'd0 || res_out_ant == 7'd64)
        fail($sformatf("result word of channel %0d antenna %0d data %h left on res_out, which must carry %s",
                       res_out_chan, res_out_ant, res_out_data,
                       (expect_chan < 0) ? "no result" : $sformatf("only channel %0d", expect_chan)));
      return;
    end
    if (results_seen >= RESULT_WORDS) begin
      fail($sformatf("extra result word of channel %0d antenna %0d", res_out_chan, res_out_ant));
      return;
    end
    if (int'(res_out_ant) != results_seen || res_out_data !== case_res[results_seen])
      fail($sformatf("result of channel %0d: antenna %0d data %h, expected antenna %0d data %h", res_out_chan,
                     res_out_ant, res_out_data, results_seen, case_res[results_seen]));
    if (results_seen == 0)
      first_result_cycle = core_cycle;
    last_result_cycle = core_cycle;
    results_seen++;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (forward_armed) begin
      checks++;
      if ($isunknown(vis_out_valid) || $isunknown(res_out_valid))
        fail($sformatf("unknown valid output: vis_out_valid %b res_out_valid %b", vis_out_valid, res_out_valid));
      else if (prev_vis_valid && (vis_out_valid !== 1'b1 || vis_out_chan !== prev_vis_chan ||
                                  vis_out_word !== prev_vis_word || vis_out_data !== prev_vis_data))
        fail($sformatf("vis_out: expected chan %0d word %0d, seen valid %b chan %0d word %0d", prev_vis_chan,
                       prev_vis_word, vis_out_valid, vis_out_chan, vis_out_word));
      else if (!prev_vis_valid && vis_out_valid !== 1'b0)
        fail("vis_out_valid 1 one cycle after an idle input");
    end
    if (res_out_valid === 1'b1)
      check_result_word();
    prev_vis_valid = vis_in_valid;
    prev_vis_chan = vis_in_chan;
    prev_vis_word = vis_in_word;
    prev_vis_data = vis_in_data;
  end

  // APB-domain monitor, IRQ_ENABLE stays 0 so irq must stay low
  bit apb_armed = 1'b0;

  always @(posedge apb_clk) begin
    if (apb_armed) begin
      checks++;
      if (apb_pready !== 1'b1 || irq !== 1'b0)
        fail($sformatf("APB outputs: apb_pready %b irq %b, expected 1 and 0", apb_pready, irq));
    end
  end

  // core stream
  longint  sent_first_cycle;
  longint  sent_last_cycle;
  realtime sent_first_time;
  realtime sent_last_time;

  task automatic core_step();
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
  endtask

  task automatic core_wait(longint cycles);
    repeat (cycles) core_step();
  endtask

  task automatic vis_idle();
    vis_in_valid = 1'b0;
    vis_in_chan = '0;
    vis_in_word = '0;
    vis_in_data = '0;
  endtask

  // Send words first to last in consecutive cycles, starting at a core drive point.
  // Each word arrives at the edge that ends its cycle, which is recorded for the first and the last.
  task automatic send_words(input int channel, input int first, input int last);
    for (int word = first; word <= last; word++) begin
      vis_in_valid = 1'b1;
      vis_in_chan = 15'(channel);
      vis_in_word = 12'(word);
      vis_in_data = case_vis[word];
      core_step();
      if (word == first) begin
        sent_first_cycle = core_cycle;
        sent_first_time = $realtime - CORE_DRIVE_NS;
      end
    end
    sent_last_cycle = core_cycle;
    sent_last_time = $realtime - CORE_DRIVE_NS;
  endtask

  // APB transfers
  task automatic apb_align();
    if ($realtime != apb_drive_time) begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      apb_drive_time = $realtime;
    end
  endtask

  task automatic apb_idle(int cycles);
    apb_align();
    repeat (cycles) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_drive_time = $realtime;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    apb_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge apb_clk);
    last_setup_edge = $realtime;
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    last_access_edge = $realtime;
    rdata = apb_prdata;
    error = apb_pslverr;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_drive_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, address, wdata, rdata, error);
    expect_true(error === 1'b0, $sformatf("write of %h to %h answered pslverr %b", wdata, address, error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string name);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b0, address, 32'h0, rdata, error);
    expect_true(error === 1'b0 && (rdata & mask) === (expected & mask),
                $sformatf("%s read %h pslverr %b, expected %h under mask %h", name, rdata, error, expected, mask));
  endtask

  // Read ID until the register file accepts the access.
  task automatic wait_accepted();
    logic [31:0] rdata;
    logic error;
    for (int tries = 0; tries < 20; tries++) begin
      apb_transfer(1'b0, ADDR_ID, 32'h0, rdata, error);
      if (rdata === id_value && error === 1'b0) begin
        note($sformatf("register file accepts accesses, ID read at %0.3f ns after %0d refused reads",
                       last_access_edge, tries));
        return;
      end
      expect_true(rdata === 32'h0 && error === 1'b0,
                  $sformatf("ID read in APB reset: %h pslverr %b, expected 0 and pslverr 0", rdata, error));
    end
    fail("register file refuses every access after 20 ID reads");
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    logic error;
    for (int tries = 0; tries < 100; tries++) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
      if (error === 1'b0 && (status & mask) === value) begin
        note($sformatf("STATUS %h, %s", status, what));
        return;
      end
    end
    fail($sformatf("STATUS: %s not reached in 100 reads, last %h", what, status));
  endtask

  // resets
  realtime apb_fall_time;
  realtime apb_rise_time;

  task automatic reset_both();
    forward_armed = 1'b0;
    apb_armed = 1'b0;
    expect_chan = -1;
    results_seen = 0;
    first_result_cycle = -1;
    stray_words = 0;
    stray_channels = "";
    vis_idle();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (8) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;
    apb_drive_time = $realtime;
    core_step();
    core_rst_n = 1'b1;
    core_wait(16);
    forward_armed = 1'b1;
    apb_armed = 1'b1;
    wait_accepted();
    wait_status(STATUS_CORE_RESET | STATUS_CAPTURE, 32'h0, "both domains out of reset");
  endtask

  task automatic apb_reset_start();
    apb_align();
    apb_rst_n = 1'b0;
    apb_fall_time = $realtime;
    note("apb_rst_n asserted");
  endtask

  task automatic apb_reset_end(int cycles);
    repeat (cycles) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;
    apb_rise_time = $realtime;
    apb_drive_time = $realtime;
    note($sformatf("apb_rst_n released after %0d apb_clk cycles", cycles));
  endtask

  // register file back at its reset values
  task automatic check_reset_values();
    apb_check(ADDR_CTRL, 32'h0, '1, "CTRL");
    apb_check(ADDR_COPIES, 32'd16, '1, "COPIES");
    apb_check(ADDR_ITER_LIMIT, 32'd128, '1, "ITER_LIMIT");
    apb_check(ADDR_RATIO, 32'h100, '1, "RATIO");
    apb_check(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
  endtask

  task automatic check_counts(input int overrun, input int malformed, input int solved, input int limit,
                              input logic [31:0] status);
    apb_check(ADDR_COUNT_OVERRUN, 32'(overrun), '1, "COUNT_OVERRUN");
    apb_check(ADDR_COUNT_MALFORMED, 32'(malformed), '1, "COUNT_MALFORMED");
    apb_check(ADDR_COUNT_SOLVED, 32'(solved), '1, "COUNT_SOLVED");
    apb_check(ADDR_COUNT_STALL, 32'h0, '1, "COUNT_STALL");
    if (has_limit)
      apb_check(ADDR_COUNT_LIMIT, 32'(limit), '1, "COUNT_LIMIT");
    apb_check(ADDR_STATUS, status, status_sticky | STATUS_CORE_RESET | STATUS_CAPTURE, "STATUS");
  endtask

  task automatic report_counts();
    logic [31:0] values [6];
    logic error;
    apb_transfer(1'b0, ADDR_COUNT_OVERRUN, 32'h0, values[0], error);
    apb_transfer(1'b0, ADDR_COUNT_MALFORMED, 32'h0, values[1], error);
    apb_transfer(1'b0, ADDR_COUNT_SOLVED, 32'h0, values[2], error);
    apb_transfer(1'b0, ADDR_COUNT_STALL, 32'h0, values[3], error);
    values[4] = 32'h0;
    if (has_limit)
      apb_transfer(1'b0, ADDR_COUNT_LIMIT, 32'h0, values[4], error);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, values[5], error);
    note($sformatf("counts overrun %0d malformed %0d solved %0d stall %0d limit %0d, STATUS %h",
                   values[0], values[1], values[2], values[3], values[4], values[5]));
  endtask

  // Write the set, each write far enough from the next to send a set of its own.
  task automatic program_set(input int ratio, input bit second_limit);
    apb_write(ADDR_COPIES, 32'(COPIES));
    apb_idle(WRITE_GAP);
    apb_write(ADDR_ITER_LIMIT, 32'd1);
    apb_idle(WRITE_GAP);
    apb_write(ADDR_RATIO, 32'(ratio));
    apb_idle(WRITE_GAP);
    apb_write(ADDR_CTRL, 32'h1);
    if (second_limit) begin
      apb_idle(WRITE_GAP);
      apb_write(ADDR_ITER_LIMIT, 32'd1);
    end
    note($sformatf("COPIES %0d, ITER_LIMIT 1, RATIO %h, CTRL 1%s written", COPIES, ratio,
                   second_limit ? ", ITER_LIMIT 1 again" : ""));
    wait_status(STATUS_CORE_RESET | STATUS_CAPTURE, STATUS_CAPTURE, "CAPTURE after ENABLE");
  endtask

  function automatic void case_start(string label, string what);
    case_label = label;
    case_errors = 0;
    $display("apb-reset: case %s: %s", label, what);
  endfunction

  function automatic void case_end();
    if (case_errors == 0)
      $display("apb-reset: case %s passed", case_label);
    else
      $display("apb-reset: case %s failed with %0d failed checks", case_label, case_errors);
  endfunction

  // Case 1: an owned channel arrives while apb_rst_n is held low with no capture open.
  localparam int HELD_CHANNEL = 8;

  task automatic test_held_reset(input string label, input bit second_limit);
    logic [31:0] status;
    logic error;
    case_start(label, $sformatf("channel %0d arrives in a long APB reset%s", HELD_CHANNEL,
                                second_limit ? ", ITER_LIMIT written twice" : ""));
    reset_both();

    // short APB reset alone before programming
    apb_reset_start();
    apb_reset_end(SHORT_RESET_CYCLES);
    wait_accepted();
    program_set(0, second_limit);

    // hold the APB reset and send the owned channel inside it
    expect_chan = -1;
    apb_reset_start();
    fork
      apb_reset_end(HELD_RESET_CYCLES);
      begin
        repeat (STREAM_DELAY) @(posedge apb_clk);
        core_step();
        send_words(HELD_CHANNEL, 0, CHANNEL_WORDS - 1);
        vis_idle();
        note($sformatf("channel %0d sent, word 0 at %0.3f ns (%0.1f apb_clk cycles after the fall), word 2079 at %0.3f ns",
                       HELD_CHANNEL, sent_first_time, (sent_first_time - apb_fall_time) / APB_PERIOD_NS,
                       sent_last_time));
      end
    join
    expect_true(sent_last_time < apb_rise_time,
                $sformatf("channel %0d ended at %0.3f ns, after apb_rst_n rose at %0.3f ns", HELD_CHANNEL,
                          sent_last_time, apb_rise_time));

    // ENABLE already 0 in the core when the register file comes back
    wait_accepted();
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
    note($sformatf("first STATUS after the release %h (setup edge %0.3f ns)", status, last_setup_edge));
    expect_true(error === 1'b0 && (status & (status_sticky | STATUS_CORE_RESET | STATUS_CAPTURE)) === 32'h0,
                $sformatf("first STATUS read after the release %h pslverr %b, expected CAPTURE 0 and no sticky bit",
                          status, error));
    check_reset_values();

    // no capture, so no result and no event
    core_wait(SETTLE_CYCLES);
    report_counts();
    check_counts(0, 0, 0, 0, 32'h0);
    check_stray_results();
    note($sformatf("%0d result words of channel %0d on res_out", stray_words, HELD_CHANNEL));
    case_end();
  endtask

  // Case 2: APB reset pulse inside the capture of A, then B, C and D back to back
  localparam int CHANNEL_A = 16;
  localparam int CHANNEL_B = 20;
  localparam int CHANNEL_C = 24;
  localparam int CHANNEL_D = 28;

  int          read_count;
  realtime     read_setup [MAX_READS];
  realtime     read_access [MAX_READS];
  logic [31:0] read_value [MAX_READS];
  logic        read_error [MAX_READS];
  bit          polls_stop;
  longint      channel_a_start;

  task automatic poll_status();
    logic [31:0] status;
    logic error;
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
    if (read_count < MAX_READS) begin
      read_setup[read_count] = last_setup_edge;
      read_access[read_count] = last_access_edge;
      read_value[read_count] = status;
      read_error[read_count] = error;
      read_count++;
    end
  endtask

  // CAPTURE reads 1 up to the end of the capture, then 0 from a few cycles later on.
  task automatic check_capture_reads(input realtime capture_end, input string end_name);
    int ones_during = 0;
    int last_one = -1;
    int first_zero = -1;
    int bad_reads = 0;
    int early_zeros = 0;
    int late_ones = 0;
    int first_bad = 0;
    int first_early = 0;
    int first_late = 0;
    int last_late = 0;
    realtime zero_from;
    zero_from = capture_end + CAPTURE_FALL_CYCLES * APB_PERIOD_NS;
    for (int index = 0; index < read_count; index++) begin
      if (read_error[index] !== 1'b0 || $isunknown(read_value[index]) || read_value[index][8] !== 1'b0) begin
        if (bad_reads == 0)
          first_bad = index;
        bad_reads++;
      end
      if (read_value[index][9] === 1'b1) begin
        last_one = index;
        if (read_access[index] < capture_end)
          ones_during++;
      end else if (first_zero < 0) begin
        first_zero = index;
      end
      if (read_access[index] < capture_end && read_value[index][9] !== 1'b1) begin
        if (early_zeros == 0)
          first_early = index;
        early_zeros++;
      end
      if (read_setup[index] >= zero_from && read_value[index][9] !== 1'b0) begin
        if (late_ones == 0)
          first_late = index;
        last_late = index;
        late_ones++;
      end
    end
    expect_true(bad_reads == 0,
                $sformatf("%0d STATUS reads failed, answered unknown bits or showed CORE_RESET, the first %h pslverr %b with setup edge %0.3f ns",
                          bad_reads, read_value[first_bad], read_error[first_bad], read_setup[first_bad]));
    expect_true(early_zeros == 0,
                $sformatf("%0d STATUS reads with CAPTURE 0 before %s at %0.3f ns, the first %h at access edge %0.3f ns",
                          early_zeros, end_name, capture_end, read_value[first_early], read_access[first_early]));
    expect_true(late_ones == 0,
                $sformatf("%0d STATUS reads with CAPTURE 1 from %0d apb_clk cycles after %s at %0.3f ns on, the first %h with setup edge %0.3f ns, the last %h with setup edge %0.3f ns",
                          late_ones, CAPTURE_FALL_CYCLES, end_name, capture_end, read_value[first_late],
                          read_setup[first_late], read_value[last_late], read_setup[last_late]));
    expect_true(ones_during > 0, $sformatf("no STATUS read with CAPTURE 1 between the register file's return and %s",
                                           end_name));
    expect_true(first_zero >= 0, "CAPTURE never read 0 after the APB reset");
    expect_true(first_zero < 0 || last_one < first_zero, "CAPTURE read 1 again after it had read 0");
    if (last_one >= 0)
      note($sformatf("%0d STATUS reads, %0d with CAPTURE 1 before %s at %0.3f ns; last CAPTURE 1 %h at access edge %0.3f ns",
                     read_count, ones_during, end_name, capture_end, read_value[last_one], read_access[last_one]));
    if (first_zero >= 0)
      note($sformatf("first CAPTURE 0 %h with setup edge %0.3f ns, %0.1f apb_clk cycles after %s; %0d reads after it",
                     read_value[first_zero], read_setup[first_zero],
                     (read_setup[first_zero] - capture_end) / APB_PERIOD_NS, end_name, read_count - first_zero - 1));
  endtask

  // no result of a channel that must not be solved
  task automatic check_stray_results();
    expect_true(stray_words == 0,
                $sformatf("%0d result words of channels%s left on res_out, from core cycle %0d to %0d", stray_words,
                          stray_channels, stray_first_cycle, stray_last_cycle));
  endtask

  task automatic test_reset_in_capture(input string label, input bit abandon);
    int a_last;
    realtime capture_end;
    string end_name;
    a_last = abandon ? 1999 : CHANNEL_WORDS - 1;
    case_start(label, $sformatf("APB reset about %0d cycles into channel %0d (words 0 to %0d), then %0d, %0d, %0d",
                                RESET_INTO_CHANNEL, CHANNEL_A, a_last, CHANNEL_B, CHANNEL_C, CHANNEL_D));
    reset_both();
    program_set(int'(case_cfg[1]), 1'b0);

    expect_chan = abandon ? -1 : CHANNEL_A;
    read_count = 0;
    polls_stop = 1'b0;
    channel_a_start = -1;
    fork
      begin
        core_step();
        channel_a_start = core_cycle + 1;
        send_words(CHANNEL_A, 0, a_last);
        note($sformatf("channel %0d words 0 to %0d arrived at %0.3f to %0.3f ns", CHANNEL_A, a_last,
                       sent_first_time, sent_last_time));
        capture_end = sent_last_time;
        end_name = $sformatf("word %0d of channel %0d", a_last, CHANNEL_A);
        send_words(CHANNEL_B, 0, CHANNEL_WORDS - 1);
        if (abandon) begin
          capture_end = sent_first_time;
          end_name = $sformatf("word 0 of channel %0d", CHANNEL_B);
        end
        note($sformatf("channel %0d arrived at %0.3f to %0.3f ns", CHANNEL_B, sent_first_time, sent_last_time));
        send_words(CHANNEL_C, 0, CHANNEL_WORDS - 1);
        send_words(CHANNEL_D, 0, CHANNEL_WORDS - 1);
        vis_idle();
        note($sformatf("channels %0d and %0d sent, last word at %0.3f ns", CHANNEL_C, CHANNEL_D, sent_last_time));
        core_wait(SETTLE_CYCLES);
        polls_stop = 1'b1;
      end
      begin
        wait (channel_a_start >= 0);
        wait (core_cycle >= channel_a_start + RESET_INTO_CHANNEL);
        apb_reset_start();
        note($sformatf("apb_rst_n falls %0d core cycles into channel %0d", core_cycle - channel_a_start, CHANNEL_A));
        apb_reset_end(SHORT_RESET_CYCLES);
        wait_accepted();
        while (!polls_stop)
          poll_status();
      end
    join

    check_capture_reads(capture_end, end_name);
    check_stray_results();
    report_counts();
    if (abandon) begin
      check_counts(0, 1, 0, 0, 32'h002);
      expect_true(results_seen == 0, $sformatf("%0d result words seen, expected none", results_seen));
    end else begin
      check_counts(0, 0, 1, 1, 32'h014);
      expect_true(results_seen == RESULT_WORDS,
                  $sformatf("%0d of %0d result words of channel %0d seen", results_seen, RESULT_WORDS, CHANNEL_A));
      if (results_seen > 0)
        note($sformatf("channel %0d results: %0d words from core cycle %0d to %0d", CHANNEL_A, results_seen,
                       first_result_cycle, last_result_cycle));
    end
    check_reset_values();
    case_end();
  endtask

  initial begin
    string cases;
    string release_name;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("release=%s", release_name))
      release_name = "2.1";
    if (release_name == "1.0" || release_name == "1.0.1") begin
      id_value = 32'h4743_4C01;
      status_sticky = 32'h00F;
      has_limit = 1'b0;
    end else if (release_name == "1.1" || release_name == "1.1.1") begin
      id_value = 32'h4743_4C02;
    end else if (release_name != "1.2" && release_name != "1.2.1" && release_name != "2.0" && release_name != "2.1") begin
      $display("ERROR unknown release %s", release_name);
      $display("FAIL");
      $fatal(1, "apb-reset: unknown release");
    end
    note($sformatf("register map of release %s, ID %h", release_name, id_value));
    for (int word = 0; word < CHANNEL_WORDS; word++)
      case_vis[word] = 'x;
    $readmemh({cases, "/lim1.vis.hex"}, case_vis);
    $readmemh({cases, "/lim1.res.hex"}, case_res);
    $readmemh({cases, "/lim1.cfg.hex"}, case_cfg);
    if ($isunknown(case_vis[CHANNEL_WORDS - 1]) || $isunknown(case_res[RESULT_WORDS - 1]) || $isunknown(case_cfg[5])) begin
      $display("ERROR case lim1 missing or short in %s", cases);
      $display("FAIL");
      $fatal(1, "apb-reset: no test case");
    end
    note($sformatf("case lim1 from %s, LIMIT %0d RATIO %h", cases, case_cfg[0], case_cfg[1]));

    test_held_reset("1a", 1'b1);
    test_held_reset("1b", 1'b0);
    test_reset_in_capture("2", 1'b0);
    test_reset_in_capture("2b", 1'b1);

    note($sformatf("%0d checks, %0d failed", checks, errors));
    if (errors != 0 || checks == 0) begin
      $display("FAIL");
      $fatal(1, "apb-reset check failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #1;
    while (core_cycle < WATCHDOG_CYCLES)
      @(posedge core_clk);
    $display("ERROR watchdog: the cases did not finish in %0d core cycles", WATCHDOG_CYCLES);
    $display("FAIL");
    $fatal(1, "apb-reset watchdog");
  end

endmodule
