// Gain solver testbench

module gcal_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNEL_WORDS = 2080;
  localparam int RESULT_WORDS = 65;
  localparam int MAX_CASES = 20;
  localparam int MAX_ENTRIES = 64;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COPIES = 12'h008;
  localparam logic [11:0] ADDR_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_RATIO = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_COPY_ID = 12'h01C;
  localparam logic [11:0] ADDR_COUNT_OVERRUN = 12'h020;
  localparam logic [11:0] ADDR_COUNT_MALFORMED = 12'h024;
  localparam logic [11:0] ADDR_COUNT_SOLVED = 12'h028;
  localparam logic [11:0] ADDR_COUNT_STALL = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4743_4C01;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
  localparam logic [31:0] STATUS_CAPTURE = 32'h200;

  localparam int ENTRY_PENDING = 0;
  localparam int ENTRY_DRAINING = 1;
  localparam int ENTRY_DONE = 2;
  localparam int ENTRY_CANCELLED = 3;

  localparam int WINDOW_NORMAL = 0;
  localparam int WINDOW_EDGE = 1;
  localparam int WINDOW_QUIET = 2;
  localparam int WINDOW_RELEASE = 3;

  localparam int RES_IDLE = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_HOLD = 2;

  // Cycles after a status word left before its half is taken as free again
  localparam int HALF_MARGIN = 128;
  // Cycles after an event before a solve is taken as started
  localparam int START_MARGIN = 64;
  localparam real APB_DRIVE_NS = 1.0;

  // run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real core_period_ns = 0.7407;
  real drive_delay_ns = 0.09;
  real apb_phase_ns = 2.3;
  int seed = 1;

  // ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [4:0] copy_id = 5'd0;
  logic vis_in_valid = 1'b0;
  logic [14:0] vis_in_chan = '0;
  logic [11:0] vis_in_word = '0;
  logic [127:0] vis_in_data = '0;
  logic res_in_valid = 1'b0;
  logic [14:0] res_in_chan = '0;
  logic [6:0] res_in_ant = '0;
  logic [95:0] res_in_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire vis_out_valid;
  wire [14:0] vis_out_chan;
  wire [11:0] vis_out_word;
  wire [127:0] vis_out_data;
  wire res_out_valid;
  wire [14:0] res_out_chan;
  wire [6:0] res_out_ant;
  wire [95:0] res_out_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [16:0] scan_out;

  gcal dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .copy_id(copy_id),
    .vis_in_valid(vis_in_valid),
    .vis_in_chan(vis_in_chan),
    .vis_in_word(vis_in_word),
    .vis_in_data(vis_in_data),
    .vis_out_valid(vis_out_valid),
    .vis_out_chan(vis_out_chan),
    .vis_out_word(vis_out_word),
    .vis_out_data(vis_out_data),
    .res_in_valid(res_in_valid),
    .res_in_chan(res_in_chan),
    .res_in_ant(res_in_ant),
    .res_in_data(res_in_data),
    .res_out_valid(res_out_valid),
    .res_out_chan(res_out_chan),
    .res_out_ant(res_out_ant),
    .res_out_data(res_out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  longint core_cycle = 0;
  int errors = 0;
  longint checks = 0;
  bit core_monitor_on = 1'b0;
  bit apb_monitor_on = 1'b0;
  bit irq_must_be_low = 1'b0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  int res_mode = RES_IDLE;
  int res_density = 0;
  longint upstream_words = 0;
  longint forwarded_vis_words = 0;
  int prog_limit = 128;
  int prog_ratio = 256;
  int next_config_entry = 0;
  bit agent_enabled = 1'b1;
  realtime apb_drive_time = -1.0;
  semaphore apb_lock;

  // test cases
  string case_names [MAX_CASES];
  int case_count = 0;
  logic [127:0] case_vis [MAX_CASES * CHANNEL_WORDS];
  logic [95:0] case_res [MAX_CASES * RESULT_WORDS];
  int case_limit [MAX_CASES];
  int case_ratio [MAX_CASES];
  int case_iter_x [MAX_CASES];
  int case_iter_y [MAX_CASES];
  int case_conv_x [MAX_CASES];
  int case_conv_y [MAX_CASES];
  logic [127:0] load_vis [CHANNEL_WORDS];
  logic [95:0] load_res [RESULT_WORDS];
  logic [31:0] load_cfg [6];

  // expected channels in solve order
  int entry_count = 0;
  int entry_chan [MAX_ENTRIES];
  int entry_case [MAX_ENTRIES];
  int entry_state [MAX_ENTRIES];
  int entry_ant [MAX_ENTRIES];
  bit entry_config_ok [MAX_ENTRIES];
  longint entry_loaded [MAX_ENTRIES];
  longint entry_first [MAX_ENTRIES];
  longint entry_done [MAX_ENTRIES];
  int result_entry = 0;
  int free_entry = 0;
  int channels_checked = 0;

  // previous-cycle stream inputs
  logic prev_vis_valid = 1'b0;
  logic [14:0] prev_vis_chan = '0;
  logic [11:0] prev_vis_word = '0;
  logic [127:0] prev_vis_data = '0;
  logic prev_res_valid = 1'b0;
  logic [14:0] prev_res_chan = '0;
  logic [6:0] prev_res_ant = '0;
  logic [95:0] prev_res_data = '0;

  // report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == 30) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("PROGRESS %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // load a case from its hex files
  function automatic int load_case(string name);
    string base;
    for (int index = 0; index < case_count; index++)
      if (case_names[index] == name) return index;
    if (case_count == MAX_CASES) begin
      fail("too many cases");
      return 0;
    end
    for (int word = 0; word < CHANNEL_WORDS; word++) load_vis[word] = {4{32'hA5C3_F00D}};
    for (int word = 0; word < RESULT_WORDS; word++) load_res[word] = '1;
    for (int line = 0; line < 6; line++) load_cfg[line] = '1;
    base = {cases_dir, "/", name};
    $readmemh({base, ".vis.hex"}, load_vis);
    $readmemh({base, ".res.hex"}, load_res);
    $readmemh({base, ".cfg.hex"}, load_cfg);
    if (load_vis[CHANNEL_WORDS - 1] === {4{32'hA5C3_F00D}} || $isunknown(load_vis[CHANNEL_WORDS - 1]))
      fail($sformatf("case %s: %s.vis.hex missing or short", name, base));
    if (load_res[RESULT_WORDS - 1] === '1 || $isunknown(load_res[RESULT_WORDS - 1]))
      fail($sformatf("case %s: %s.res.hex missing or short", name, base));
    if (load_cfg[5] === '1 || $isunknown(load_cfg[5]))
      fail($sformatf("case %s: %s.cfg.hex missing or short", name, base));
    for (int word = 0; word < CHANNEL_WORDS; word++) case_vis[case_count * CHANNEL_WORDS + word] = load_vis[word];
    for (int word = 0; word < RESULT_WORDS; word++) case_res[case_count * RESULT_WORDS + word] = load_res[word];
    case_names[case_count] = name;
    case_limit[case_count] = int'(load_cfg[0]);
    case_ratio[case_count] = int'(load_cfg[1]);
    case_iter_x[case_count] = int'(load_cfg[2]);
    case_iter_y[case_count] = int'(load_cfg[3]);
    case_conv_x[case_count] = int'(load_cfg[4]);
    case_conv_y[case_count] = int'(load_cfg[5]);
    $display("CASE %s LIMIT %0d RATIO %0d X %0d iterations converged %0d, Y %0d iterations converged %0d",
             name, case_limit[case_count], case_ratio[case_count], case_iter_x[case_count],
             case_conv_x[case_count], case_iter_y[case_count], case_conv_y[case_count]);
    case_count++;
    return case_count - 1;
  endfunction

  function automatic int case_iterations(int index);
    return (case_iter_x[index] > case_iter_y[index]) ? case_iter_x[index] : case_iter_y[index];
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // clocks
  task automatic run_clocks();
    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(apb_phase_ns);
        forever begin
          #5.0;
          apb_clk = ~apb_clk;
        end
      end
    join_none
  endtask

  task automatic core_step();
    @(posedge core_clk);
    #(drive_delay_ns);
  endtask

  task automatic core_wait(longint cycles);
    repeat (cycles) core_step();
  endtask

  // upstream result traffic
  always begin
    @(posedge core_clk);
    #(drive_delay_ns);
    case (res_mode)
      RES_RANDOM: res_in_valid = ($urandom_range(99) < res_density);
      RES_HOLD: res_in_valid = 1'b1;
      default: res_in_valid = 1'b0;
    endcase
    res_in_chan = 15'($urandom);
    res_in_ant = 7'($urandom_range(64));
    res_in_data = {$urandom, $urandom, $urandom};
  end

  // Classify the cycle against the core reset pin. The monitor sees the forward registers as the
  // previous edge left them, and they may take their first word at the 5th or 6th edge after the
  // rise, never earlier.
  function automatic int core_window();
    if (!core_rst_n) return (core_cycle - core_fall_cycle >= 6) ? WINDOW_QUIET : WINDOW_EDGE;
    if (core_cycle - core_rise_cycle <= 5) return WINDOW_RELEASE;
    if (core_cycle - core_rise_cycle == 6) return WINDOW_EDGE;
    return WINDOW_NORMAL;
  endfunction

  // advance the half and result bookkeeping
  function automatic void settle_entries();
    while (free_entry < entry_count &&
           (entry_state[free_entry] == ENTRY_CANCELLED ||
            (entry_state[free_entry] == ENTRY_DONE && core_cycle >= entry_done[free_entry] + HALF_MARGIN)))
      free_entry++;
  endfunction

  function automatic int halves_busy();
    settle_entries();
    return entry_count - free_entry;
  endfunction

  // own result word
  function automatic void check_own_word();
    int id;
    int index;
    logic [95:0] expected;
    while (result_entry < entry_count && entry_state[result_entry] == ENTRY_CANCELLED) result_entry++;
    if (result_entry >= entry_count) begin
      fail($sformatf("res_out: unexpected own word chan %0d ant %0d data %h", res_out_chan, res_out_ant,
                     res_out_data));
      return;
    end
    id = result_entry;

    // skip channels whose results never came, so that later channels are still checked
    if (entry_ant[id] == 0 && res_out_chan !== 15'(entry_chan[id]))
      for (int later = id + 1; later < entry_count; later++)
        if (entry_state[later] == ENTRY_PENDING && res_out_chan === 15'(entry_chan[later])) begin
          for (int skipped = id; skipped < later; skipped++)
            if (entry_state[skipped] == ENTRY_PENDING) begin
              fail($sformatf("res_out: results of channel %0d (case %s) missing, channel %0d came first",
                             entry_chan[skipped], case_names[entry_case[skipped]], entry_chan[later]));
              entry_state[skipped] = ENTRY_CANCELLED;
            end
          result_entry = later;
          id = later;
          break;
        end
    if (entry_state[id] == ENTRY_PENDING) begin
      entry_state[id] = ENTRY_DRAINING;
      entry_first[id] = core_cycle;
    end
    index = entry_case[id] * RESULT_WORDS + entry_ant[id];
    expected = case_res[index];
    checks++;
    if (res_out_chan !== 15'(entry_chan[id]) || res_out_ant !== 7'(entry_ant[id]) || res_out_data !== expected)
      fail($sformatf("res_out: expected chan %0d ant %0d data %h (case %s), seen chan %0d ant %0d data %h",
                     entry_chan[id], entry_ant[id], expected, case_names[entry_case[id]], res_out_chan,
                     res_out_ant, res_out_data));
    entry_ant[id]++;
    if (entry_ant[id] == RESULT_WORDS) begin
      entry_state[id] = ENTRY_DONE;
      entry_done[id] = core_cycle;
      result_entry++;
      channels_checked++;
      note($sformatf("channel %0d results checked (case %s, first word at cycle %0d)", entry_chan[id],
                     case_names[entry_case[id]], entry_first[id]));
    end
  endfunction

  // core-side output monitor
  always @(posedge core_clk) begin
    int window;
    core_cycle = core_cycle + 1;
    if (core_monitor_on) begin
      window = core_window();

      // check control outputs known
      if ($isunknown(vis_out_valid) || $isunknown(res_out_valid))
        fail($sformatf("unknown valid output vis_out_valid %b res_out_valid %b", vis_out_valid, res_out_valid));
      if (vis_out_valid === 1'b1 && ($isunknown(vis_out_chan) || $isunknown(vis_out_word) || $isunknown(vis_out_data)))
        fail("vis_out: unknown field with valid high");
      if (res_out_valid === 1'b1 && ($isunknown(res_out_chan) || $isunknown(res_out_ant) || $isunknown(res_out_data)))
        fail("res_out: unknown field with valid high");

      // check visibility forwarding
      if (window == WINDOW_QUIET) begin
        checks++;
        if (vis_out_valid !== 1'b0) fail("vis_out_valid: expected 0 in core reset, seen 1");
      end else if (window == WINDOW_RELEASE) begin
        checks++;
        if (vis_out_valid !== 1'b0)
          fail($sformatf("vis_out_valid: word taken at core_clk edge %0d after core_rst_n rose, before the 5th",
                         core_cycle - core_rise_cycle - 1));
      end else if (prev_vis_valid) begin
        checks++;
        if (!(window == WINDOW_EDGE && vis_out_valid === 1'b0)) begin
          if (vis_out_valid !== 1'b1 || vis_out_chan !== prev_vis_chan || vis_out_word !== prev_vis_word ||
              vis_out_data !== prev_vis_data)
            fail($sformatf("vis_out: expected chan %0d word %0d data %h, seen valid %b chan %0d word %0d data %h",
                           prev_vis_chan, prev_vis_word, prev_vis_data, vis_out_valid, vis_out_chan,
                           vis_out_word, vis_out_data));
          else forwarded_vis_words++;
        end
      end else begin
        checks++;
        if (vis_out_valid !== 1'b0) fail("vis_out_valid: expected 0 one cycle after an idle input, seen 1");
      end

      // check result forwarding and own words
      if (window == WINDOW_QUIET) begin
        checks++;
        if (res_out_valid !== 1'b0) fail("res_out_valid: expected 0 in core reset, seen 1");
      end else if (window == WINDOW_RELEASE) begin
        checks++;
        if (res_out_valid !== 1'b0)
          fail($sformatf("res_out_valid: word taken at core_clk edge %0d after core_rst_n rose, before the 5th",
                         core_cycle - core_rise_cycle - 1));
      end else if (prev_res_valid) begin
        checks++;
        if (!(window == WINDOW_EDGE && res_out_valid === 1'b0)) begin
          if (res_out_valid !== 1'b1 || res_out_chan !== prev_res_chan || res_out_ant !== prev_res_ant ||
              res_out_data !== prev_res_data)
            fail($sformatf("res_out: expected upstream chan %0d ant %0d data %h, seen valid %b chan %0d ant %0d data %h",
                           prev_res_chan, prev_res_ant, prev_res_data, res_out_valid, res_out_chan,
                           res_out_ant, res_out_data));
          else upstream_words++;
        end
      end else if (res_out_valid === 1'b1) begin
        check_own_word();
      end
    end

    // sample inputs for the next cycle
    prev_vis_valid = vis_in_valid;
    prev_vis_chan = vis_in_chan;
    prev_vis_word = vis_in_word;
    prev_vis_data = vis_in_data;
    prev_res_valid = res_in_valid;
    prev_res_chan = res_in_chan;
    prev_res_ant = res_in_ant;
    prev_res_data = res_in_data;
  end

  // APB-side output monitor
  always @(posedge apb_clk) begin
    if (apb_monitor_on) begin
      if ($isunknown(irq) || $isunknown(apb_pready)) fail($sformatf("unknown irq %b or apb_pready %b", irq, apb_pready));
      if (apb_pready !== 1'b1) fail("apb_pready: expected 1, seen 0");
      if (irq_must_be_low && irq !== 1'b0) fail("irq: expected 0, seen 1");
    end
  end

  // APB transfers
  task automatic apb_align();
    if ($realtime != apb_drive_time) begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
  endtask

  task automatic apb_idle(int cycles);
    apb_align();
    repeat (cycles) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_drive_time = $realtime;
  endtask

  // setup phase starts at the current drive point
  task automatic apb_transfer_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    rdata = apb_prdata;
    error = apb_pslverr;
    checks++;
    if (apb_pready !== 1'b1) fail($sformatf("apb_pready: expected 1 in access phase at %h, seen %b", address, apb_pready));
    if ($isunknown(error)) fail($sformatf("apb_pslverr unknown at %h", address));
    if (!write && $isunknown(rdata)) fail($sformatf("apb_prdata unknown in read of %h: %h", address, rdata));
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_drive_time = $realtime;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    apb_lock.get(1);
    apb_align();
    apb_transfer_now(write, address, wdata, rdata, error);
    apb_lock.put(1);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, address, wdata, rdata, error);
    if (error !== expect_error)
      fail($sformatf("apb_pslverr: write %h to %h expected %b, seen %b", wdata, address, expect_error, error));
    if (!error) begin
      if (address == ADDR_LIMIT) prog_limit = int'(wdata);
      if (address == ADDR_RATIO) prog_ratio = int'(wdata);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    apb_transfer(1'b0, address, 32'h0, rdata, error);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_read(address, rdata, error);
    if (error !== expect_error)
      fail($sformatf("apb_pslverr: read of %h expected %b, seen %b", address, expect_error, error));
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("apb_prdata: read of %h expected %h (mask %h), seen %h", address, expected, mask, rdata));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    if (error !== 1'b0) fail("apb_pslverr: read of STATUS failed");
  endtask

  // irq against STATUS and IRQ_ENABLE in a quiet phase
  task automatic check_irq(input logic [3:0] enable);
    logic [31:0] status;
    logic expected;
    apb_idle(2);
    read_status(status);
    expected = |(status[3:0] & enable);
    apb_idle(2);
    checks++;
    if (irq !== expected)
      fail($sformatf("irq: expected %b for STATUS %h and IRQ_ENABLE %h, seen %b", expected, status, enable, irq));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int apb_cycles, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_status(status);
    while ((status & mask) !== value && tries < apb_cycles) begin
      apb_idle(1);
      read_status(status);
      tries++;
    end
    checks++;
    if ((status & mask) !== value)
      fail($sformatf("STATUS: %s not reached, expected %h under mask %h, seen %h", what, value, mask, status));
  endtask

  task automatic check_counts(input int overrun, input int malformed, input int solved, input int stall_min,
                              input int stall_max = -1);
    logic [31:0] rdata;
    logic error;
    apb_check(ADDR_COUNT_OVERRUN, 32'(overrun & 255));
    apb_check(ADDR_COUNT_MALFORMED, 32'(malformed & 255));
    apb_check(ADDR_COUNT_SOLVED, 32'(solved & 255));
    apb_read(ADDR_COUNT_STALL, rdata, error);
    checks++;
    if (error !== 1'b0 || int'(rdata) < stall_min || (stall_max >= 0 && int'(rdata) > stall_max))
      fail($sformatf("COUNT_STALL: expected %0d to %0d, seen %0d (pslverr %b)", stall_min, stall_max, rdata, error));
    note($sformatf("counts overrun %0d malformed %0d solved %0d stall %0d", overrun, malformed, solved, rdata));
  endtask

  // Change ownership with the stream idle, and start owned traffic only once CAPTURE reads 1, because the
  // core owns nothing while it rebuilds its ownership tables.
  task automatic configure(input int copies, input int limit, input int ratio, input logic [3:0] irq_enable);
    apb_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_CAPTURE, 32'h0, 200, "CAPTURE low after ENABLE cleared");
    apb_write(ADDR_COPIES, 32'(copies));
    apb_write(ADDR_LIMIT, 32'(limit));
    apb_write(ADDR_RATIO, 32'(ratio));
    apb_write(ADDR_IRQ_ENABLE, 32'(irq_enable));
    apb_write(ADDR_CTRL, 32'h1);
    wait_status(STATUS_CAPTURE, STATUS_CAPTURE, 200, "CAPTURE after ENABLE");
  endtask

  // limit that reproduces a case: any value from its iterations up if both polarizations converged
  function automatic int limit_for(int index);
    if (case_conv_x[index] != 0 && case_conv_y[index] != 0 && prog_limit >= case_iterations(index) &&
        prog_limit <= 128)
      return prog_limit;
    return case_limit[index];
  endfunction

  function automatic bit solve_started(int id);
    if (id < 0) return 1'b1;
    if (entry_state[id] == ENTRY_CANCELLED || entry_state[id] == ENTRY_DONE) return 1'b1;
    if (entry_loaded[id] == 0 || core_cycle < entry_loaded[id] + START_MARGIN) return 1'b0;
    for (int earlier = id - 1; earlier >= 0; earlier--) begin
      if (entry_state[earlier] == ENTRY_CANCELLED) continue;
      if (entry_state[earlier] != ENTRY_DONE) return 1'b0;
      if (core_cycle < entry_done[earlier] + START_MARGIN) return 1'b0;
      break;
    end
    return 1'b1;
  endfunction

  // program ITER_LIMIT and RATIO for each entry after the solve before it has started
  task automatic config_agent();
    int id;
    int limit;
    int ratio;
    forever begin
      while (next_config_entry >= entry_count) core_step();
      id = next_config_entry;
      if (entry_state[id] != ENTRY_CANCELLED && agent_enabled) begin
        limit = limit_for(entry_case[id]);
        ratio = case_ratio[entry_case[id]];
        if (limit != prog_limit || ratio != prog_ratio) begin
          while (!solve_started(id - 1) && entry_state[id] != ENTRY_CANCELLED) core_step();
          if (entry_state[id] != ENTRY_CANCELLED) begin
            note($sformatf("ITER_LIMIT %0d RATIO %0d for channel %0d", limit, ratio, entry_chan[id]));
            if (limit != prog_limit) apb_write(ADDR_LIMIT, 32'(limit));
            if (ratio != prog_ratio) apb_write(ADDR_RATIO, 32'(ratio));
            // Wait out the six-cycle bound for a set to reach the core, since no register shows its arrival.
            apb_idle(6);
          end
        end
      end
      entry_config_ok[id] = 1'b1;
      next_config_entry++;
    end
  endtask

  // visibility stream
  task automatic vis_drive(input bit valid, input int chan, input int word, input logic [127:0] data);
    vis_in_valid = valid;
    vis_in_chan = 15'(chan);
    vis_in_word = 12'(word);
    vis_in_data = data;
  endtask

  task automatic vis_gap(int cycles);
    repeat (cycles) begin
      vis_drive(1'b0, $urandom, $urandom, random_word());
      core_step();
    end
  endtask

  // send words first..last of a channel, data from a case or random when case_index < 0
  task automatic send_words(input int chan, input int case_index, input int first, input int last,
                            input int gap_percent, input int entry = -1);
    logic [127:0] data;
    for (int word = first; word <= last; word++) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) vis_gap($urandom_range(1, 3));
      if (entry >= 0 && word == CHANNEL_WORDS - 1)
        while (!entry_config_ok[entry]) vis_gap(1);
      data = (case_index >= 0) ? case_vis[case_index * CHANNEL_WORDS + word] : random_word();
      vis_drive(1'b1, chan, word, data);
      core_step();
    end
    vis_drive(1'b0, $urandom, $urandom, random_word());
  endtask

  task automatic send_foreign(input int chan, input int gap_percent = 0);
    send_words(chan, -1, 0, CHANNEL_WORDS - 1, gap_percent);
  endtask

  function automatic int add_entry(int chan, int case_index);
    int id;
    id = entry_count;
    if (id == MAX_ENTRIES) begin
      fail("too many expected channels");
      return 0;
    end
    entry_chan[id] = chan;
    entry_case[id] = case_index;
    entry_state[id] = ENTRY_PENDING;
    entry_ant[id] = 0;
    entry_config_ok[id] = 1'b0;
    entry_loaded[id] = 0;
    entry_first[id] = 0;
    entry_done[id] = 0;
    entry_count++;
    return id;
  endfunction

  // wait until a half is free under the spacing rule
  task automatic wait_half_free();
    while (halves_busy() >= 2) vis_gap(1);
  endtask

  // send an owned channel that the copy must capture and solve
  task automatic send_owned(input int chan, input int case_index, input int gap_percent = 0,
                            input bit wait_free = 1'b1, output int id);
    if (wait_free) wait_half_free();
    id = add_entry(chan, case_index);
    send_words(chan, case_index, 0, CHANNEL_WORDS - 1, gap_percent, id);
    entry_loaded[id] = core_cycle;
  endtask

  task automatic cancel_entries();
    for (int id = result_entry; id < entry_count; id++)
      if (entry_state[id] != ENTRY_DONE) entry_state[id] = ENTRY_CANCELLED;
    settle_entries();
  endtask

  task automatic wait_results(input longint max_cycles, input string what);
    longint start;
    start = core_cycle;
    while (core_cycle - start < max_cycles) begin
      while (result_entry < entry_count && entry_state[result_entry] == ENTRY_CANCELLED) result_entry++;
      if (result_entry >= entry_count) break;
      core_step();
    end
    checks++;
    if (result_entry < entry_count)
      fail($sformatf("%s: channel %0d results missing after %0d cycles (%0d of 65 words seen)", what,
                     entry_chan[result_entry], max_cycles, entry_ant[result_entry]));
  endtask

  function automatic longint solve_cycles(int case_index);
    return longint'(case_iterations(case_index) + 2) * 1064 + 4000;
  endfunction

  // resets
  task automatic core_reset(input int cycles);
    core_step();
    core_rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    note($sformatf("core_rst_n asserted for %0d cycles", cycles));
    cancel_entries();
    core_wait(cycles);
    core_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
    note("core_rst_n released");
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (8) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;
    apb_drive_time = $realtime;
    core_step();
    core_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
    core_fall_cycle = 0;
    core_monitor_on = 1'b1;
    core_wait(16);
    apb_idle(6);
    apb_monitor_on = 1'b1;
    note("resets released");
  endtask

  // figures
  longint figure_iteration = 0;
  longint figure_overhead = 0;

  // workload: sustained owned and foreign channels
  task automatic test_workload();
    int rand0, rand1, rand3, rand5, thr_a, thr_b;
    int ids [7];
    int chan;
    longint delta_ab, delta_ba;
    rand0 = load_case("rand0");
    rand1 = load_case("rand1");
    rand3 = load_case("rand3");
    rand5 = load_case("rand5");
    thr_a = load_case("thr_a");
    thr_b = load_case("thr_b");
    copy_id = 5'd2;
    initial_reset();
    configure(3, 128, 256, 4'h0);
    res_mode = RES_RANDOM;
    res_density = 12;
    irq_must_be_low = 1'b1;

    // stream owned channels at the spacing limit, one foreign channel after each
    chan = 1000;
    foreach (ids[index]) begin
      int case_index;
      case (index)
        0: case_index = rand0;
        1: case_index = rand1;
        2: case_index = thr_a;
        3: case_index = thr_b;
        4: case_index = thr_a;
        5: case_index = rand3;
        default: case_index = rand5;
      endcase
      while (chan % 3 != 2) chan++;
      send_owned(chan, case_index, (index == 1) ? 3 : 0, 1'b1, ids[index]);
      chan++;
      send_foreign(chan, (index == 2) ? 2 : 0);
      chan++;
    end
    wait_results(solve_cycles(rand5) * 3, "workload");

    // check that the solver never waited for a load between the measured channels
    checks++;
    if (entry_loaded[ids[3]] + 200 > entry_first[ids[2]] || entry_loaded[ids[4]] + 200 > entry_first[ids[3]])
      fail("workload: thr_b or the second thr_a was not loaded before the solve ahead of it ended");
    delta_ab = entry_first[ids[3]] - entry_first[ids[2]];
    delta_ba = entry_first[ids[4]] - entry_first[ids[3]];
    figure_iteration = (delta_ab - delta_ba + 8) / 16;
    figure_overhead = delta_ba - 8 * figure_iteration;
    note($sformatf("thr_b solve %0d cycles, thr_a solve %0d cycles", delta_ab, delta_ba));
    $display("FIGURE iteration_cycles %0d", figure_iteration);
    $display("FIGURE channel_overhead_cycles %0d", figure_overhead);
    checks++;
    if (figure_iteration > 1064) fail($sformatf("iteration cycles %0d above the 1,064 of the specification", figure_iteration));

    // Hold the iteration to the plan's iteration timing, whose 1,052 cycles include a wait of 28 cycles
    // for group 15 of round 0, so a later start of that group shows here.
    checks++;
    if (figure_iteration > 1052)
      fail($sformatf("iteration cycles %0d above the 1,052 of the plan's iteration timing", figure_iteration));

    res_mode = RES_IDLE;
    apb_idle(20);
    check_counts(0, 0, 7, 0, 0);
    apb_check(ADDR_STATUS, 32'h204);
    check_irq(4'h0);
  endtask

  // resets: each domain alone in mid-traffic
  task automatic test_resets();
    int lim1, lim2, zero_den, rand5;
    int id;
    int waiting;
    logic [31:0] rdata;
    logic error;
    int solved;
    lim1 = load_case("lim1");
    lim2 = load_case("lim2");
    zero_den = load_case("zero_den");
    rand5 = load_case("rand5");
    copy_id = 5'd3;
    initial_reset();
    configure(32, 128, 256, 4'hF);
    res_mode = RES_RANDOM;
    res_density = 20;

    // solve one channel so that the counters are not at their reset value
    send_owned(3, lim1, 0, 1'b1, id);
    send_foreign(4);
    wait_results(20000, "first channel");
    apb_idle(10);
    apb_check(ADDR_COUNT_SOLVED, 32'd1);
    apb_write(ADDR_STATUS, 32'hF);
    irq_must_be_low = 1'b1;
    check_irq(4'hF);

    // core reset during a solve, with foreign traffic on the stream
    send_owned(35, zero_den, 0, 1'b1, id);
    core_wait(1500);
    fork
      send_foreign(36);
      begin
        core_wait(300);
        core_step();
        core_rst_n = 1'b0;
        core_fall_cycle = core_cycle;
        cancel_entries();
        note("core_rst_n asserted during a solve");
        apb_idle(3);
        wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 4, "CORE_RESET during core reset");
        apb_check(ADDR_COUNT_SOLVED, 32'h0, 32'hFFFF_FFFF, 1'b1);
        apb_check(ADDR_COUNT_OVERRUN, 32'h0, 32'hFFFF_FFFF, 1'b1);
        apb_write(ADDR_COUNT_STALL, 32'h0, 1'b1);
        apb_check(ADDR_RATIO, 32'd256);
        apb_check(ADDR_COPIES, 32'd32);

        // release and access in the first APB cycle after it
        core_step();
        core_rst_n = 1'b1;
        core_rise_cycle = core_cycle;
        note("core_rst_n released");
        apb_lock.get(1);
        @(posedge apb_clk);
        #(APB_DRIVE_NS);
        apb_transfer_now(1'b0, ADDR_COUNT_SOLVED, 32'h0, rdata, error);
        apb_lock.put(1);
        checks++;
        if (error !== 1'b1 || rdata !== 32'h0)
          fail($sformatf("COUNT_SOLVED in the first APB cycle after core reset: expected pslverr 1 data 0, seen %b %h",
                         error, rdata));
      end
    join

    // the core asks for the set again and its counters restart without events
    wait_status(STATUS_CORE_RESET | STATUS_CAPTURE, STATUS_CAPTURE, 200, "CAPTURE after core reset");
    apb_check(ADDR_COUNT_SOLVED, 32'h0);
    apb_check(ADDR_STATUS, 32'h200);
    check_irq(4'hF);

    // channel 19 belongs to copy 3 only under the reset value of COPIES
    irq_must_be_low = 1'b0;
    send_foreign(19);
    send_owned(67, lim2, 0, 1'b1, id);
    send_foreign(68);
    wait_results(20000, "after core reset in a solve");

    // core reset during a load, the rest of the channel arrives after it
    apb_idle(10);
    apb_write(ADDR_STATUS, 32'hF);
    irq_must_be_low = 1'b1;
    fork
      begin
        send_words(99, lim1, 0, 1029, 0);

        // word 0 of an owned channel after the reset but before the set has come back
        send_words(323, lim1, 0, CHANNEL_WORDS - 1, 0);
      end
      begin
        core_wait(1000);
        core_reset(16);
        apb_lock.get(1);
        @(posedge apb_clk);
        #(APB_DRIVE_NS);
        apb_transfer_now(1'b1, ADDR_RATIO, 32'd256, rdata, error);
        apb_lock.put(1);
        checks++;
        if (error !== 1'b0) fail("RATIO write in the first APB cycle after core reset: pslverr");
      end
    join
    wait_status(STATUS_CORE_RESET | STATUS_CAPTURE, STATUS_CAPTURE, 200, "CAPTURE after core reset in a load");
    apb_check(ADDR_STATUS, 32'h200);
    check_irq(4'hF);
    irq_must_be_low = 1'b0;
    send_owned(131, lim2, 0, 1'b1, id);
    wait_results(20000, "after core reset in a load");
    apb_idle(10);
    check_counts(0, 0, 1, 0, 0);
    apb_write(ADDR_STATUS, 32'hF);
    irq_must_be_low = 1'b1;
    check_irq(4'hF);

    // APB reset while rand5 is solved and a channel under ITER_LIMIT 2 waits for its solve
    send_owned(163, rand5, 0, 1'b1, id);
    send_owned(195, lim2, 0, 1'b1, waiting);
    checks++;
    if (prog_limit != case_limit[lim2])
      fail($sformatf("resets: ITER_LIMIT %0d programmed before the APB reset, expected %0d", prog_limit,
                     case_limit[lim2]));
    apb_lock.get(1);
    apb_align();
    apb_rst_n = 1'b0;
    note("apb_rst_n asserted during a solve, lim2 complete and waiting under ITER_LIMIT 2");

    // the register file enters reset through its synchronizer, so access it after four cycles
    repeat (4) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_transfer_now(1'b0, ADDR_ID, 32'h0, rdata, error);
    checks++;
    if (error !== 1'b0 || rdata !== 32'h0)
      fail($sformatf("ID read in APB reset: expected not accepted (0, pslverr 0), seen %h pslverr %b", rdata, error));
    apb_rst_n = 1'b1;
    note("apb_rst_n released");
    apb_transfer_now(1'b1, ADDR_IRQ_ENABLE, 32'hF, rdata, error);
    checks++;
    if (error !== 1'b0) fail("IRQ_ENABLE write in the first APB cycle after APB reset: pslverr");
    apb_lock.put(1);
    prog_limit = 128;
    prog_ratio = 256;
    apb_idle(8);

    // registers at reset values, no event, ENABLE gone
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_COPIES, 32'd16);
    apb_check(ADDR_LIMIT, 32'd128);
    apb_check(ADDR_RATIO, 32'd256);
    apb_check(ADDR_STATUS, 32'h0, 32'h0000_00FF);
    wait_status(STATUS_CAPTURE, 32'h0, 100, "CAPTURE low after APB reset");
    checks++;
    if (irq !== 1'b0) fail("irq: expected 0 after APB reset");

    // An owned channel while both halves are busy would overrun if the copy still captured.
    send_words(227, lim1, 0, CHANNEL_WORDS - 1, 0);
    checks++;
    if (entry_state[id] != ENTRY_PENDING)
      fail("resets: rand5 results left before the reset set could reach the core, so lim2 did not wait across it");
    apb_idle(10);
    apb_check(ADDR_COUNT_OVERRUN, 32'd0);

    // the waiting channel is solved with ITER_LIMIT 2, bit-exact, and both leave normally
    wait_results(solve_cycles(rand5) + solve_cycles(lim2), "solves across APB reset");
    apb_idle(10);
    apb_check(ADDR_STATUS, 32'h4);
    apb_check(ADDR_COUNT_SOLVED, 32'd3);

    // configuration written while ENABLE is 0 does not restart capture
    apb_write(ADDR_COPIES, 32'd32);
    apb_write(ADDR_LIMIT, 32'd128);
    apb_write(ADDR_RATIO, 32'd256);
    apb_idle(20);
    apb_check(ADDR_STATUS, 32'h4);
    send_words(259, lim1, 0, CHANNEL_WORDS - 1, 0);
    core_wait(3000);
    apb_check(ADDR_COUNT_OVERRUN, 32'd0);
    apb_check(ADDR_COUNT_SOLVED, 32'd3);

    // set ENABLE and capture again once CAPTURE reads 1
    configure(32, 128, 256, 4'h0);
    send_owned(291, lim1, 0, 1'b1, id);
    wait_results(20000, "after reprogramming");

    // APB reset during a load: the capture completes and is solved with the set programmed before the reset
    fork
      send_owned(323, zero_den, 0, 1'b1, id);
      begin
        core_wait(1200);
        apb_lock.get(1);
        apb_align();
        apb_rst_n = 1'b0;
        note("apb_rst_n asserted during a load");
        repeat (4) @(posedge apb_clk);
        #(APB_DRIVE_NS);
        apb_rst_n = 1'b1;
        apb_transfer_now(1'b0, ADDR_STATUS, 32'h0, rdata, error);
        apb_lock.put(1);
        checks++;
        if (error !== 1'b0 || rdata !== 32'h0)
          fail($sformatf("STATUS read in the first APB cycle after APB reset: expected not accepted, seen %h pslverr %b",
                         rdata, error));
        prog_limit = 128;
        prog_ratio = 256;
      end
    join
    wait_status(STATUS_CAPTURE, 32'h0, 200, "CAPTURE low after the load in APB reset");
    send_words(355, lim1, 0, CHANNEL_WORDS - 1, 0);
    wait_results(20000, "channels across the second APB reset");
    res_mode = RES_IDLE;
    apb_idle(10);
    solved = 5;
    check_counts(0, 0, solved, 0, 0);
  endtask

  // regs: reset values, ranges, errors, W1C and irq sources
  task automatic reg_rw(input logic [11:0] address, input logic [31:0] good, input logic [31:0] bad,
                        input logic [31:0] restore);
    apb_write(address, good);
    apb_check(address, good);
    apb_write(address, bad, 1'b1);
    apb_check(address, good);
    apb_write(address, restore);
  endtask

  task automatic test_regs();
    int lim1, thr_a;
    int id;
    logic [11:0] unmapped [6];
    copy_id = 5'd21;
    lim1 = load_case("lim1");
    thr_a = load_case("thr_a");
    initial_reset();
    irq_must_be_low = 1'b1;
    res_mode = RES_RANDOM;
    res_density = 5;

    // reset values
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_COPIES, 32'd16);
    apb_check(ADDR_LIMIT, 32'd128);
    apb_check(ADDR_RATIO, 32'h100);
    apb_check(ADDR_STATUS, 32'h0);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    apb_check(ADDR_COPY_ID, 32'd21);
    apb_check(ADDR_COUNT_OVERRUN, 32'h0);
    apb_check(ADDR_COUNT_MALFORMED, 32'h0);
    apb_check(ADDR_COUNT_SOLVED, 32'h0);
    apb_check(ADDR_COUNT_STALL, 32'h0);
    note("reset values checked");

    // ranges with no effect on error
    reg_rw(ADDR_CTRL, 32'h0, 32'h2, 32'h0);
    reg_rw(ADDR_COPIES, 32'd1, 32'd0, 32'd16);
    reg_rw(ADDR_COPIES, 32'd32, 32'd33, 32'd16);
    reg_rw(ADDR_COPIES, 32'd7, 32'hFFFF_FFFF, 32'd16);
    reg_rw(ADDR_LIMIT, 32'd1, 32'd0, 32'd128);
    reg_rw(ADDR_LIMIT, 32'd128, 32'd129, 32'd128);
    reg_rw(ADDR_LIMIT, 32'd77, 32'h8000_0001, 32'd128);
    reg_rw(ADDR_RATIO, 32'd0, 32'h1_0000, 32'h100);
    reg_rw(ADDR_RATIO, 32'hFFFF, 32'h1_0000, 32'h100);
    reg_rw(ADDR_RATIO, 32'hA5A5, 32'hFFFF_FFFF, 32'h100);
    reg_rw(ADDR_IRQ_ENABLE, 32'hF, 32'h10, 32'h0);
    reg_rw(ADDR_IRQ_ENABLE, 32'h5, 32'hFFFF_FFF5, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    apb_check(ADDR_CTRL, 32'h1);
    wait_status(STATUS_CAPTURE, STATUS_CAPTURE, 100, "CAPTURE after ENABLE");
    apb_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_CAPTURE, 32'h0, 100, "CAPTURE after ENABLE cleared");
    note("ranges checked");

    // read-only registers
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_COPY_ID, 32'h0, 1'b1);
    apb_write(ADDR_COUNT_OVERRUN, 32'h5, 1'b1);
    apb_write(ADDR_COUNT_MALFORMED, 32'h5, 1'b1);
    apb_write(ADDR_COUNT_SOLVED, 32'h5, 1'b1);
    apb_write(ADDR_COUNT_STALL, 32'h5, 1'b1);
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_COPY_ID, 32'd21);
    apb_check(ADDR_COUNT_SOLVED, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, 32'h0);

    // unmapped addresses
    unmapped = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      apb_check(unmapped[index], 32'h0, 32'hFFFF_FFFF, 1'b1);
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_COPIES, 32'd16);
    note("read-only and unmapped addresses checked");

    // events with every enable off
    configure(32, 128, 256, 4'h0);
    send_owned(21, lim1, 0, 1'b1, id);
    wait_results(20000, "SOLVED event");
    apb_idle(6);
    apb_check(ADDR_STATUS, 32'h204);
    send_words(53, lim1, 0, 9, 0);
    send_owned(85, lim1, 0, 1'b0, id);
    wait_results(20000, "MALFORMED event");
    apb_idle(6);
    apb_check(ADDR_STATUS, 32'h206);
    send_owned(117, thr_a, 0, 1'b1, id);
    send_owned(149, lim1, 0, 1'b1, id);
    send_words(181, lim1, 0, 15, 0);
    wait_results(solve_cycles(thr_a) + 4000, "OVERRUN event");
    apb_idle(6);
    apb_check(ADDR_STATUS, 32'h207);
    check_counts(1, 1, 4, 0, 0);
    note("events seen with irq held low");

    // each source alone, then clear
    irq_must_be_low = 1'b0;
    for (int source = 0; source < 4; source++) begin
      apb_write(ADDR_IRQ_ENABLE, 32'(1 << source));
      check_irq(4'(1 << source));
    end
    apb_write(ADDR_IRQ_ENABLE, 32'hF);
    check_irq(4'hF);
    for (int source = 0; source < 3; source++) begin
      apb_write(ADDR_STATUS, 32'(1 << source) | 32'hFFFF_FF00);
      apb_check(ADDR_STATUS, 32'h200 | (32'h7 & ~((32'h2 << source) - 1)));
      check_irq(4'hF);
    end
    checks++;
    if (irq !== 1'b0) fail("irq: expected 0 after every sticky bit cleared");
    apb_check(ADDR_COUNT_SOLVED, 32'd4);
  endtask

  // errors: overrun, malformed, foreign and ignored words
  task automatic test_errors();
    int thr_a, thr_b, zero_den, lim2, lim1;
    int id;
    int malformed;
    int overrun;
    thr_a = load_case("thr_a");
    thr_b = load_case("thr_b");
    zero_den = load_case("zero_den");
    lim2 = load_case("lim2");
    lim1 = load_case("lim1");
    copy_id = 5'd0;
    initial_reset();
    configure(2, 24, 0, 4'h3);
    res_mode = RES_RANDOM;
    res_density = 10;

    // overruns while both halves are busy
    send_owned(0, thr_b, 1, 1'b1, id);
    send_foreign(1);
    send_owned(2, thr_a, 0, 1'b1, id);
    send_foreign(3, 1);
    send_words(4, zero_den, 0, CHANNEL_WORDS - 1, 0);
    send_foreign(5);
    send_words(6, zero_den, 0, 99, 0);
    send_words(8, lim1, 0, CHANNEL_WORDS - 1, 1);
    overrun = 3;
    apb_idle(8);
    apb_check(ADDR_COUNT_OVERRUN, 32'(overrun));
    check_irq(4'h3);
    checks++;
    if (irq !== 1'b1) fail("irq: expected 1 after OVERRUN with IRQ_ENABLE[0]");
    wait_results(solve_cycles(thr_b) + solve_cycles(thr_a), "overrun phase");
    apb_write(ADDR_STATUS, 32'h1);
    check_irq(4'h3);

    // abandoned captures
    malformed = 0;
    send_words(10, zero_den, 0, 99, 0);
    send_foreign(11);
    malformed++;
    send_words(12, zero_den, 0, 49, 0);
    send_words(12, zero_den, 51, CHANNEL_WORDS - 1, 2);
    malformed++;
    send_words(14, zero_den, 0, 29, 0);
    malformed++;
    send_owned(16, zero_den, 0, 1'b0, id);
    send_words(18, lim2, 0, 10, 0);
    send_words(18, lim2, 10, 20, 0);
    malformed++;

    // ignored words of an owned channel with no capture open
    send_words(20, lim2, 5, 40, 0);
    vis_gap(5);

    // three abandoned captures in consecutive cycles
    send_words(22, lim2, 0, 0, 0);
    send_words(24, lim2, 0, 0, 0);
    send_words(26, lim2, 0, 0, 0);
    send_owned(28, lim2, 0, 1'b0, id);
    malformed += 3;

    // a wrong channel at the expected index
    wait_half_free();
    send_words(30, lim1, 0, 9, 0);
    send_words(32, lim1, 10, 30, 0);
    malformed++;
    send_foreign(33);
    wait_results(40000, "malformed phase");
    res_mode = RES_IDLE;
    apb_idle(10);
    check_counts(overrun, malformed, 4, 0, 0);
    apb_check(ADDR_STATUS, 32'h206);
    check_irq(4'h3);
    checks++;
    if (irq !== 1'b1) fail("irq: expected 1 after MALFORMED with IRQ_ENABLE[1]");
    apb_write(ADDR_STATUS, 32'h2);
    check_irq(4'h3);
    checks++;
    if (irq !== 1'b0) fail("irq: expected 0 after MALFORMED cleared");
  endtask

  // drain: upstream traffic holds our results while the next solve needs their storage
  task automatic test_drain();
    int rand0, rand5, lim1;
    int first;
    int second;
    longint hold_until;
    logic [31:0] rdata;
    logic [31:0] stall_before;
    logic error;
    rand0 = load_case("rand0");
    rand5 = load_case("rand5");
    lim1 = load_case("lim1");
    copy_id = 5'd1;
    initial_reset();
    configure(2, 128, 256, 4'h8);
    checks++;
    if ((case_iter_x[rand0] % 2) == (case_iter_y[rand0] % 2)) fail("drain: rand0 does not stop X and Y at different parity");
    send_owned(1, rand0, 0, 1'b1, first);
    res_mode = RES_HOLD;
    hold_until = core_cycle + longint'(case_iterations(rand0) + 1) * 1064 + 4000;
    send_owned(3, rand5, 0, 1'b1, second);
    send_foreign(4);
    while (core_cycle < hold_until) core_step();
    checks++;
    if (entry_state[first] != ENTRY_PENDING) fail("drain: results left while res_in_valid was held high");
    res_mode = RES_RANDOM;
    res_density = 30;
    note("res_in_valid hold released");
    wait_results(solve_cycles(rand5) + 4000, "drain");
    res_mode = RES_IDLE;
    apb_idle(10);
    check_counts(0, 0, 2, 1);
    apb_check(ADDR_STATUS, 32'h20C);
    check_irq(4'h8);
    checks++;
    if (irq !== 1'b1) fail("irq: expected 1 after STALL with IRQ_ENABLE[3]");
    apb_write(ADDR_STATUS, 32'h8);
    check_irq(4'h8);

    // A solve that ends while the previous channel's words are held waits as one stall, since its
    // gains go to the SRAM that the held results do not use.
    apb_read(ADDR_COUNT_STALL, stall_before, error);
    res_mode = RES_HOLD;
    send_owned(5, lim1, 0, 1'b1, first);
    send_owned(7, lim1, 0, 1'b1, second);
    hold_until = core_cycle + solve_cycles(lim1);
    while (core_cycle < hold_until) core_step();
    checks++;
    if (entry_state[first] != ENTRY_PENDING) fail("drain: results left while res_in_valid was held high");
    apb_idle(6);
    apb_read(ADDR_COUNT_STALL, rdata, error);
    checks++;
    if (error !== 1'b0 || rdata !== ((stall_before + 32'd1) & 32'hFF))
      fail($sformatf("COUNT_STALL: expected %0d once the second solve waited at its end, seen %0d",
                     (stall_before + 1) & 255, rdata));
    res_mode = RES_RANDOM;
    note("res_in_valid hold released after the finished solve waited");
    wait_results(2 * solve_cycles(lim1), "stall at the end of a solve");
    res_mode = RES_IDLE;
    apb_idle(10);
    check_counts(0, 0, 4, int'(stall_before) + 1, int'(stall_before) + 1);
    apb_check(ADDR_STATUS, 32'h20C);
    apb_write(ADDR_STATUS, 32'hC);
  endtask

  // Word 0 of a new owned channel in every cycle, from before the half of after_id can be free until a
  // capture is seen. Those before the release overrun, each later one abandons the capture of the one
  // before it, and the last one is sent in full and solved.
  bit train_stop = 1'b0;
  int train_events = 0;
  int train_overrun = 0;
  int train_malformed = 0;
  longint train_start = 0;
  longint train_release = 0;
  logic [31:0] train_base_overrun = '0;
  logic [31:0] train_base_malformed = '0;

  task automatic train_watch();
    logic [31:0] value;
    logic error;
    while (!train_stop) begin
      apb_read(ADDR_COUNT_MALFORMED, value, error);
      if (value !== train_base_malformed) train_stop = 1'b1;
    end
  endtask

  task automatic send_train(input int after_id, input int first_chan, input int step, input int max_count,
                            input int case_index, output int id);
    longint start;
    int sent;
    int last;
    int span;
    logic error;
    apb_read(ADDR_COUNT_OVERRUN, train_base_overrun, error);
    apb_read(ADDR_COUNT_MALFORMED, train_base_malformed, error);
    while (entry_loaded[after_id] == 0) vis_gap(1);
    start = entry_loaded[after_id];
    for (int earlier = after_id - 1; earlier >= 0; earlier--)
      if (entry_state[earlier] != ENTRY_CANCELLED) begin
        while (entry_state[earlier] != ENTRY_DONE) vis_gap(1);
        if (entry_first[earlier] > start) start = entry_first[earlier];
        break;
      end
    start += longint'(case_iterations(entry_case[after_id]) - 1) * 1030;
    while (core_cycle < start) vis_gap(1);
    checks++;
    if (entry_state[after_id] != ENTRY_PENDING) fail("train: started after the results of the channel ahead");
    train_stop = 1'b0;
    fork
      train_watch();
    join_none
    train_start = core_cycle;
    sent = 0;
    span = ((32768 - first_chan) / step) * step;
    while (!train_stop && sent < max_count) begin
      last = first_chan + (sent * step) % span;
      vis_drive(1'b1, last, 0, case_vis[case_index * CHANNEL_WORDS]);
      core_step();
      sent++;
    end
    train_stop = 1'b1;
    id = add_entry(last, case_index);
    checks++;
    if (sent == max_count) begin
      fail($sformatf("train: no capture seen in %0d cycles", max_count));
      entry_state[id] = ENTRY_CANCELLED;
    end
    send_words(last, case_index, 1, CHANNEL_WORDS - 1, 0, id);
    entry_loaded[id] = core_cycle;
    train_events = sent - 1;
    note($sformatf("train: %0d word 0s from cycle %0d, channel %0d sent in full", sent, train_start, last));
  endtask

  // split the train's events between OVERRUN and MALFORMED from the counters
  task automatic read_train();
    logic [31:0] overrun;
    logic [31:0] malformed;
    logic error;
    apb_read(ADDR_COUNT_OVERRUN, overrun, error);
    apb_read(ADDR_COUNT_MALFORMED, malformed, error);
    train_malformed = int'((malformed - train_base_malformed) & 32'hFF);
    train_overrun = train_events - train_malformed;
    train_release = train_start + train_overrun;
    checks++;
    if (train_overrun < 1 || ((train_base_overrun + 32'(train_overrun)) & 32'hFF) !== overrun)
      fail($sformatf("train: COUNT_OVERRUN %0d and COUNT_MALFORMED %0d do not split the %0d word 0s before the last",
                     overrun, malformed, train_events));
    else
      note($sformatf("train: %0d overran and %0d were abandoned, so the half was free from cycle %0d",
                     train_overrun, train_malformed, train_release));
  endtask

  // limits: LIMIT 1, 2 and 128, zero denominator, saturation, ties, near-ties of the reciprocal
  task automatic test_limits();
    int lim1, lim2, lim128, zero_den, sat_gain, sat_w, tie, near_tie;
    int id;
    int long_id;
    int chan;
    lim1 = load_case("lim1");
    lim2 = load_case("lim2");
    lim128 = load_case("lim128");
    zero_den = load_case("zero_den");
    sat_gain = load_case("sat_gain");
    sat_w = load_case("sat_w");
    tie = load_case("tie");
    near_tie = load_case("near_tie");
    copy_id = 5'd4;
    initial_reset();
    configure(5, 1, 256, 4'h0);
    res_mode = RES_RANDOM;
    res_density = 5;
    irq_must_be_low = 1'b1;
    chan = 4;
    send_owned(chan, lim1, 0, 1'b1, id);
    chan += 5;
    send_foreign(chan + 1);
    send_owned(chan, lim2, 0, 1'b1, id);
    chan += 5;
    send_owned(chan, near_tie, 0, 1'b1, id);
    chan += 5;
    send_owned(chan, zero_den, 1, 1'b1, id);
    chan += 5;
    send_owned(chan, tie, 0, 1'b1, id);
    chan += 5;
    send_owned(chan, sat_gain, 0, 1'b1, id);
    chan += 5;
    send_owned(chan, sat_w, 0, 1'b1, id);
    chan += 5;
    send_owned(chan, lim128, 0, 1'b1, long_id);
    chan += 5;
    send_owned(chan, lim1, 0, 1'b1, id);
    chan += 5;
    send_train(long_id, chan, 5, 20000, lim2, id);
    wait_results(3 * solve_cycles(lim128), "limits");
    res_mode = RES_IDLE;
    apb_idle(10);
    read_train();
    note($sformatf("lim128: first result word %0d cycles after the half was free", entry_first[long_id] - train_release));
    check_counts(train_overrun, train_malformed, 10, 0, 0);
  endtask

  // halves: reload of a half with other data, full-rate stream
  task automatic test_halves();
    int half_a, half_b, zero_den;
    int first;
    int id;
    half_a = load_case("same_half_a");
    half_b = load_case("same_half_b");
    zero_den = load_case("zero_den");
    copy_id = 5'd3;
    initial_reset();
    configure(4, 128, 256, 4'h0);
    res_mode = RES_RANDOM;
    res_density = 8;
    irq_must_be_low = 1'b1;

    // full rate from a foreign channel into two owned ones
    send_foreign(102);
    send_owned(103, half_a, 0, 1'b0, first);
    send_owned(107, zero_den, 0, 1'b0, id);
    send_foreign(108);

    // the half of same_half_a is the only one free when same_half_b arrives
    send_train(first, 111, 4, 8000, half_b, id);
    send_foreign(2);
    wait_results(solve_cycles(half_b) + 4000, "halves");
    res_mode = RES_IDLE;
    apb_idle(10);
    read_train();
    check_counts(train_overrun, train_malformed, 3, 0, 0);
  endtask

  // odd: a channel that ends at an odd iteration, then a new channel in its half
  task automatic test_odd();
    int half_a, zero_den, parity;
    int first;
    int id;
    longint release_after_load;
    longint target;
    int overrun;
    int malformed;
    logic [31:0] count_overrun;
    logic [31:0] count_malformed;
    logic error;
    half_a = load_case("same_half_a");
    zero_den = load_case("zero_den");
    parity = load_case("parity");
    copy_id = 5'd2;
    initial_reset();
    configure(4, 128, 256, 4'h0);
    irq_must_be_low = 1'b1;
    res_mode = RES_RANDOM;
    res_density = 4;
    checks++;
    if (case_iterations(half_a) % 2 != 1) fail("odd: same_half_a does not end at an odd iteration");

    // find the first cycle the half is free with a train of word 0s
    send_owned(2, half_a, 0, 1'b0, first);
    send_owned(6, zero_den, 0, 1'b0, id);
    send_train(first, 10, 4, 8000, zero_den, id);
    wait_results(3 * solve_cycles(zero_den), "odd train");
    apb_idle(10);
    read_train();
    overrun = train_overrun;
    malformed = train_malformed;
    release_after_load = train_release - entry_loaded[first];
    note($sformatf("odd: half free %0d cycles after the load, %0d before the first result word", release_after_load,
                   entry_first[first] - train_release));

    // Repeat with a lone word 0 a cycle before the release that the train found, then the channel. In the
    // cycle of the release the outcome of a word 0 is not specified, so the lone word may overrun or be
    // captured and abandoned, and the channel is captured at the release or one cycle after it.
    send_owned(20002, half_a, 0, 1'b0, first);
    send_owned(20006, zero_den, 0, 1'b0, id);
    target = entry_loaded[first] + release_after_load;
    while (core_cycle < target - 1) vis_gap(1);
    send_words(20010, zero_den, 0, 0, 0);
    send_owned(20014, zero_den, 0, 1'b0, id);
    wait_results(3 * solve_cycles(zero_den), "odd release cycle");
    apb_idle(10);
    apb_read(ADDR_COUNT_OVERRUN, count_overrun, error);
    apb_read(ADDR_COUNT_MALFORMED, count_malformed, error);
    checks++;
    if (count_overrun == 32'((overrun + 1) & 255) && count_malformed == 32'(malformed & 255)) begin
      overrun++;
      note("odd: the word 0 one cycle before the release overran, the channel came in the first free cycle");
    end else if (count_overrun == 32'(overrun & 255) && count_malformed == 32'((malformed + 1) & 255)) begin
      malformed++;
      note("odd: the word 0 one cycle before the release was captured, so the half was free a cycle earlier than the train showed");
    end else begin
      fail($sformatf("odd: a lone word 0 before the release gave COUNT_OVERRUN %0d COUNT_MALFORMED %0d, expected one more event than %0d and %0d",
                     count_overrun, count_malformed, overrun & 255, malformed & 255));
    end

    // a lone solve with a quiet stream runs the shortest boundary
    send_owned(1002, parity, 0, 1'b1, id);
    wait_results(solve_cycles(parity), "parity");
    apb_idle(10);
    check_counts(overrun, malformed, 7, 0, 0);
  endtask

  // iteration: one iteration of both polarizations and one of X alone, from the status word's arrival
  localparam int ITERATION_BOTH_CYCLES = 1052;
  localparam int ITERATION_X_ALONE_CYCLES = 1048;

  // The sequencer works in slots of a free-running count of four cycles from the core reset, so every
  // measured channel must end its load in the same slot for the spans to differ by whole iterations.
  task automatic solve_alone(input int chan, input int case_index, output longint span);
    int id;
    while ((core_cycle - core_rise_cycle) % 4 != 0) vis_gap(1);
    send_owned(chan, case_index, 0, 1'b1, id);
    checks++;
    if ((entry_loaded[id] - core_rise_cycle) % 4 != 0)
      fail($sformatf("iteration: word 2079 of %s left in slot %0d, not 0", case_names[case_index],
                     (entry_loaded[id] - core_rise_cycle) % 4));
    wait_results(solve_cycles(case_index), case_names[case_index]);
    span = entry_done[id] - entry_loaded[id];
    note($sformatf("%s: status word %0d cycles after word 2079", case_names[case_index], span));
  endtask

  task automatic test_iteration();
    int lim1, lim2, x_alone_10, x_alone_11;
    longint span_lim1, span_lim2, span_x_10, span_x_11;
    longint both;
    longint x_alone;
    lim1 = load_case("lim1");
    lim2 = load_case("lim2");
    x_alone_10 = load_case("x_alone_10");
    x_alone_11 = load_case("x_alone_11");

    // check that each pair differs by exactly one iteration
    checks++;
    if (case_iter_x[lim1] != 1 || case_iter_y[lim1] != 1 || case_iter_x[lim2] != 2 || case_iter_y[lim2] != 2)
      fail("iteration: lim1 and lim2 do not stop both polarizations at iterations 1 and 2");
    checks++;
    if (case_iter_x[x_alone_11] != case_iter_x[x_alone_10] + 1 || case_conv_x[x_alone_10] != 0 ||
        case_conv_x[x_alone_11] != 0 || case_conv_y[x_alone_10] != 1 || case_conv_y[x_alone_11] != 1 ||
        case_iter_y[x_alone_10] != case_iter_y[x_alone_11] || case_iter_y[x_alone_10] + 2 >= case_iter_x[x_alone_10])
      fail("iteration: x_alone_10 and x_alone_11 do not differ in one iteration of X after Y stopped");

    // Keep res_in_valid low and solve each channel alone, so that the solve starts a fixed number of cycles
    // after word 2079 and the 65 result words leave at full rate.
    copy_id = 5'd6;
    initial_reset();
    configure(8, 128, 256, 4'h0);
    res_mode = RES_IDLE;
    irq_must_be_low = 1'b1;
    solve_alone(6, lim1, span_lim1);
    solve_alone(14, lim2, span_lim2);
    solve_alone(22, x_alone_10, span_x_10);
    solve_alone(30, x_alone_11, span_x_11);

    // compare the differences with the iteration timing
    both = span_lim2 - span_lim1;
    x_alone = span_x_11 - span_x_10;
    note($sformatf("iteration 2 of lim2 with both polarizations: %0d cycles", both));
    $display("FIGURE x_alone_iteration_cycles %0d", x_alone);
    checks++;
    if (both != ITERATION_BOTH_CYCLES)
      fail($sformatf("iteration: lim2 took %0d cycles more than lim1, expected %0d", both, ITERATION_BOTH_CYCLES));
    checks++;
    if (x_alone != ITERATION_X_ALONE_CYCLES)
      fail($sformatf("iteration: an iteration of X alone took %0d cycles, expected %0d", x_alone,
                     ITERATION_X_ALONE_CYCLES));
    apb_idle(10);
    check_counts(0, 0, 4, 0, 0);
    apb_check(ADDR_STATUS, 32'h204);
  endtask

  // ratio: RATIO changed between back-to-back channels, power-of-two denominators
  task automatic test_ratio();
    int unit_low, unit_high, unit_x, power, lim1;
    int id;
    unit_low = load_case("unit_ratio_0");
    unit_high = load_case("unit_ratio_65535");
    unit_x = load_case("unit_x_ratio_65535");
    power = load_case("power");
    lim1 = load_case("lim1");
    checks++;
    if (case_ratio[unit_low] != 0 || case_conv_x[unit_low] != 0 || case_conv_y[unit_low] != 0 ||
        case_ratio[unit_high] != 65535 || case_conv_x[unit_high] != 1 || case_conv_y[unit_high] != 1)
      fail("ratio: the unit cases do not fail the test of iteration 1 at RATIO 0 and pass it at 65535");
    checks++;
    if (case_ratio[unit_x] != 65535 || case_conv_x[unit_x] != 1 || case_conv_y[unit_x] != 0)
      fail("ratio: unit_x_ratio_65535 does not pass the test of iteration 1 for X alone");
    copy_id = 5'd9;
    initial_reset();
    configure(16, 1, 0, 4'h0);
    res_mode = RES_RANDOM;
    res_density = 6;
    irq_must_be_low = 1'b1;

    // The bench writes each channel's RATIO while the solve ahead of it runs, so every status word shows the
    // test of iteration 1 under its own channel's RATIO.
    send_owned(9, unit_low, 2, 1'b1, id);
    send_owned(25, unit_high, 2, 1'b1, id);
    send_foreign(26);
    send_owned(41, unit_low, 0, 1'b1, id);
    send_owned(57, power, 2, 1'b1, id);
    send_owned(73, unit_high, 0, 1'b1, id);
    send_foreign(74, 1);
    send_owned(89, lim1, 0, 1'b1, id);
    send_owned(105, unit_low, 0, 1'b1, id);
    send_owned(121, unit_x, 0, 1'b1, id);
    wait_results(4 * solve_cycles(lim1), "ratio");
    res_mode = RES_IDLE;
    apb_idle(10);
    check_counts(0, 0, 8, 0, 0);
    apb_check(ADDR_STATUS, 32'h204);
  endtask

  longint watchdog_cycles = 2_000_000;

  initial begin
    apb_lock = new(1);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + test_name.len() * 7919));
    drive_delay_ns = core_period_ns / 8.0;
    apb_phase_ns = 0.5 + real'($urandom_range(8000)) / 1000.0;
    $display("PROGRESS test %s seed %0d core_clk %0.4f ns apb_clk 10 ns phase %0.3f ns", test_name, seed,
             core_period_ns, apb_phase_ns);
    run_clocks();
    fork
      config_agent();
    join_none
    case (test_name)
      "workload": watchdog_cycles = 200_000;
      "resets": watchdog_cycles = 140_000;
      "regs": watchdog_cycles = 80_000;
      "errors": watchdog_cycles = 110_000;
      "drain": watchdog_cycles = 80_000;
      "limits": watchdog_cycles = 400_000;
      "halves": watchdog_cycles = 80_000;
      "odd": watchdog_cycles = 130_000;
      "iteration": watchdog_cycles = 60_000;
      "ratio": watchdog_cycles = 40_000;
      default: watchdog_cycles = 1000;
    endcase
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "regs": test_regs();
      "errors": test_errors();
      "drain": test_drain();
      "limits": test_limits();
      "halves": test_halves();
      "odd": test_odd();
      "iteration": test_iteration();
      "ratio": test_ratio();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    $display("PROGRESS %0d channels checked, %0d checks, %0d forwarded vis words, %0d upstream result words, %0d errors",
             channels_checked, checks, forwarded_vis_words, upstream_words, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #1;
    while (core_cycle < watchdog_cycles) @(posedge core_clk);
    $display("ERROR watchdog: %s did not finish in %0d core cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
