// Two-copy testbench

module gcal_pair_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNEL_WORDS = 2080;
  localparam int RESULT_WORDS = 65;
  localparam int MAX_CASES = 12;
  localparam int MAX_ENTRIES = 32;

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

  // Cycles after a status word left before its half is taken as free again
  localparam int HALF_MARGIN = 128;
  localparam real APB_DRIVE_NS = 1.0;

  string test_name = "workload";
  string cases_dir = "tests/cases";
  real core_period_ns = 0.7407;
  real drive_delay_ns = 0.09;
  real apb_phase_ns = 6.1;
  int seed = 1;

  // ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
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
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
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
  wire [33:0] scan_out;

  gcal_pair dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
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
  int res_density = 0;
  longint upstream_words = 0;
  longint forwarded_vis_words = 0;
  realtime apb_drive_time = -1.0;

  // test cases
  string case_names [MAX_CASES];
  int case_count = 0;
  logic [127:0] case_vis [MAX_CASES * CHANNEL_WORDS];
  logic [95:0] case_res [MAX_CASES * RESULT_WORDS];
  logic [127:0] load_vis [CHANNEL_WORDS];
  logic [95:0] load_res [RESULT_WORDS];
  logic [31:0] load_cfg [6];
  int case_limit [MAX_CASES];
  int case_ratio [MAX_CASES];
  logic [95:0] reference_res [RESULT_WORDS];

  // expected channels, each solved by copy (chan mod 2)
  int entry_count = 0;
  int entry_chan [MAX_ENTRIES];
  int entry_case [MAX_ENTRIES];
  int entry_state [MAX_ENTRIES];
  int entry_ant [MAX_ENTRIES];
  longint entry_done [MAX_ENTRIES];
  int channels_checked = 0;

  // stream inputs of the two previous cycles
  logic [1:0] prev_vis_valid = '0;
  logic [14:0] prev_vis_chan [2];
  logic [11:0] prev_vis_word [2];
  logic [127:0] prev_vis_data [2];
  logic [1:0] prev_res_valid = '0;
  logic [14:0] prev_res_chan [2];
  logic [6:0] prev_res_ant [2];
  logic [95:0] prev_res_data [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == 30) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("PROGRESS %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // take the next free case slot
  function automatic int new_case(string name);
    if (case_count == MAX_CASES) begin
      fail("too many cases");
      return 0;
    end
    case_names[case_count] = name;
    case_limit[case_count] = 1;
    case_ratio[case_count] = 256;
    case_count++;
    return case_count - 1;
  endfunction

  function automatic int load_case(string name);
    string base;
    int index;
    for (int known = 0; known < case_count; known++)
      if (case_names[known] == name) return known;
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
    index = new_case(name);
    for (int word = 0; word < CHANNEL_WORDS; word++) case_vis[index * CHANNEL_WORDS + word] = load_vis[word];
    for (int word = 0; word < RESULT_WORDS; word++) case_res[index * RESULT_WORDS + word] = load_res[word];
    case_limit[index] = int'(load_cfg[0]);
    case_ratio[index] = int'(load_cfg[1]);
    return index;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // read one part of an element from a stored word
  function automatic longint element_part(logic [127:0] word, int element, bit imaginary);
    logic [127:0] shifted;
    shifted = word >> (32 * element + 16 * int'(imaginary));
    return longint'($signed(shifted[15:0]));
  endfunction

  function automatic void put_element(int word_index, int element, longint re, longint im);
    logic [127:0] word;
    logic [127:0] value;
    word = case_vis[word_index];
    value = 128'({16'(im), 16'(re)}) << (32 * element);
    word = (word & ~(128'hFFFF_FFFF << (32 * element))) | value;
    case_vis[word_index] = word;
  endfunction

  function automatic void put_model(int index, int pol, int q, longint re, longint im);
    put_element(index * CHANNEL_WORDS + 2 * (q / 4) + pol, q % 4, re, im);
  endfunction

  function automatic void put_vis(int index, int pol, int p, int q, longint re, longint im);
    put_element(index * CHANNEL_WORDS + 32 + 1024 * pol + 16 * p + q / 4, q % 4, re, im);
  endfunction

  function automatic longint random_part(int magnitude);
    return longint'($urandom_range(2 * magnitude)) - longint'(magnitude);
  endfunction

  // round half to even after a right shift
  function automatic logic signed [127:0] round_even(logic signed [127:0] value, int shift);
    logic signed [127:0] quotient;
    logic signed [127:0] remainder;
    logic signed [127:0] half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 128'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 128'sd1;
    return quotient;
  endfunction

  // form one part of g' through the correctly rounded reciprocal, 0 for a zero denominator
  function automatic logic [23:0] new_gain_part(longint numerator, longint denominator);
    int length;
    logic [127:0] dividend;
    logic [127:0] reciprocal;
    logic [127:0] remainder;
    logic signed [127:0] product;
    logic signed [127:0] rounded;
    if (denominator == 0) return 24'd0;
    length = 0;
    while ((denominator >> length) != 0) length++;
    dividend = 128'd1 << (length + 23);
    reciprocal = dividend / 128'(denominator);
    remainder = dividend - reciprocal * 128'(denominator);
    if (2 * remainder > 128'(denominator) || (2 * remainder == 128'(denominator) && reciprocal[0]))
      reciprocal = reciprocal + 128'd1;
    product = 128'(numerator) * $signed(reciprocal);
    rounded = round_even(product, length + 9);
    if (rounded > 128'sd8388607) return 24'h7F_FFFF;
    if (rounded < -128'sd8388608) return 24'h80_0000;
    return rounded[23:0];
  endfunction

  // Results of a solve at LIMIT 1 from the solve of the design specification, into reference_res. In
  // iteration 1 the weighted vector is the model itself and the gain is g' without averaging. Each loop
  // spans both polarizations, because the simulator unrolls loops of up to 64 passes and the build then
  // takes many minutes.
  function automatic void solve_first(int index, int ratio);
    longint model_re [128];
    longint model_im [128];
    longint energy [2];
    logic [23:0] gain_re [128];
    logic [23:0] gain_im [128];
    logic [127:0] change [2];
    logic [127:0] norm [2];
    logic [1:0] passed;
    logic [127:0] word;
    longint numerator_re;
    longint numerator_im;
    longint denominator;
    longint vis_re;
    longint vis_im;
    longint part_re;
    longint part_im;
    int pol;
    int p;
    int q;

    // read both models, whose X and Y words alternate
    energy[0] = 0;
    energy[1] = 0;
    for (int element = 0; element < 128; element++) begin
      pol = element / 64;
      q = element % 64;
      word = case_vis[index * CHANNEL_WORDS + 2 * (q / 4) + pol];
      model_re[element] = element_part(word, q % 4, 1'b0);
      model_im[element] = element_part(word, q % 4, 1'b1);
      energy[pol] += model_re[element] * model_re[element] + model_im[element] * model_im[element];
    end

    // sum the numerator and form the denominator of every row
    for (int term = 0; term < 8192; term++) begin
      pol = term / 4096;
      p = (term / 64) % 64;
      q = term % 64;
      if (q == 0) begin
        numerator_re = 0;
        numerator_im = 0;
      end
      if (q != p) begin
        word = case_vis[index * CHANNEL_WORDS + 32 + 1024 * pol + 16 * p + q / 4];
        vis_re = element_part(word, q % 4, 1'b0);
        vis_im = element_part(word, q % 4, 1'b1);
        numerator_re += vis_re * model_re[64 * pol + q] - vis_im * model_im[64 * pol + q];
        numerator_im += vis_re * model_im[64 * pol + q] + vis_im * model_re[64 * pol + q];
      end
      if (q == 63) begin
        denominator = energy[pol] - model_re[64 * pol + p] * model_re[64 * pol + p] -
                      model_im[64 * pol + p] * model_im[64 * pol + p];
        gain_re[64 * pol + p] = new_gain_part(numerator_re, denominator);
        gain_im[64 * pol + p] = new_gain_part(numerator_im, denominator);
      end
    end

    // test convergence against the starting gain 1 + 0j
    for (int side = 0; side < 2; side++) begin
      change[side] = 0;
      norm[side] = 0;
    end
    for (int entry = 0; entry < 128; entry++) begin
      pol = entry / 64;
      part_re = longint'($signed(gain_re[entry]));
      part_im = longint'($signed(gain_im[entry]));
      change[pol] += 128'((part_re - 16384) * (part_re - 16384) + part_im * part_im);
      norm[pol] += 128'(part_re * part_re + part_im * part_im);
    end
    for (int side = 0; side < 2; side++)
      passed[side] = (change[side] << 40) <= 128'(ratio) * 128'(ratio) * norm[side];

    for (int result = 0; result < RESULT_WORDS; result++)
      if (result < 64) reference_res[result] = {gain_im[64 + result], gain_re[64 + result], gain_im[result], gain_re[result]};
      else reference_res[result] = {71'd0, passed[1], 8'd1, 7'd0, passed[0], 8'd1};
  endfunction

  // set the expected words of a generated case at LIMIT 1 and this RATIO
  function automatic void expect_first(int index, int ratio);
    solve_first(index, ratio);
    case_ratio[index] = ratio;
    for (int word = 0; word < RESULT_WORDS; word++) case_res[index * RESULT_WORDS + word] = reference_res[word];
  endfunction

  // compare the reference with the reference model's words of a LIMIT 1 case
  function automatic void check_reference(int index);
    int mismatches;
    mismatches = 0;
    checks++;
    if (case_limit[index] != 1) fail($sformatf("case %s has LIMIT %0d, not 1", case_names[index], case_limit[index]));
    solve_first(index, case_ratio[index]);
    for (int word = 0; word < RESULT_WORDS; word++)
      if (reference_res[word] !== case_res[index * RESULT_WORDS + word]) begin
        if (mismatches == 0)
          fail($sformatf("reference of case %s word %0d: %h, the model gives %h", case_names[index], word,
                         reference_res[word], case_res[index * RESULT_WORDS + word]));
        mismatches++;
      end
    if (mismatches == 0) note($sformatf("iteration-1 reference matches case %s", case_names[index]));
  endfunction

  // Antennas 0 to 32 have the model 0.5 + 0j and the rest 0, so each of antennas 0 to 32 has D = 2^33,
  // r = 2^24 and a final shift of 43, and g' = RNE(row sum, 5). Each row sum is set to 24 mod 64, whose
  // one set bit below the guard is bit 41 of num * r, so only that sticky bit rounds g' up.
  function automatic int make_power_case(string name);
    int index;
    int pol;
    int p;
    int q;
    int adjust;
    longint row_re [64];
    longint row_im [64];
    longint sum_re;
    longint sum_im;
    index = new_case(name);
    for (int element = 0; element < 128; element++)
      put_model(index, element / 64, element % 64, (element % 64 <= 32) ? 16384 : 0, 0);
    for (int term = 0; term < 8192; term++) begin
      pol = term / 4096;
      p = (term / 64) % 64;
      q = term % 64;
      if (q == 0) begin
        sum_re = 0;
        sum_im = 0;
      end
      row_re[q] = random_part(8192);
      row_im[q] = random_part(8192);
      if (q <= 32 && q != p) begin
        sum_re += row_re[q];
        sum_im += row_im[q];
      end
      if (q == 63) begin
        if (p <= 32) begin
          adjust = (p == 32) ? 31 : 32;
          row_re[adjust] += ((24 - sum_re) % 64 + 64) % 64;
          row_im[adjust] += ((24 - sum_im) % 64 + 64) % 64;
        end
        for (int column = 0; column < 64; column++) put_vis(index, pol, p, column, row_re[column], row_im[column]);
      end
    end
    return index;
  endfunction

  // Rows of conj(m_q) scaled by 1 + e_p with |e_p| at most 24 / 1024, so every g' of iteration 1 lies
  // within 2.4% of 1 + 0j and the test of iteration 1 passes at RATIO 65535 but not at RATIO 0.
  function automatic int make_unit_case(string name);
    int index;
    int pol;
    int p;
    int q;
    longint model_re [128];
    longint model_im [128];
    longint scale;
    index = new_case(name);
    for (int element = 0; element < 128; element++) begin
      model_re[element] = random_part(10000);
      model_im[element] = random_part(10000);
      put_model(index, element / 64, element % 64, model_re[element], model_im[element]);
    end
    for (int term = 0; term < 8192; term++) begin
      pol = term / 4096;
      p = (term / 64) % 64;
      q = term % 64;
      if (q == 0) scale = 1024 + random_part(24);
      if (q == p) put_vis(index, pol, p, q, random_part(30000), random_part(30000));
      else put_vis(index, pol, p, q, model_re[64 * pol + q] * scale / 1024, -model_im[64 * pol + q] * scale / 1024);
    end
    return index;
  endfunction

  // copy a case's words under a new name
  function automatic int copy_case(int source, string name);
    int index;
    index = new_case(name);
    for (int word = 0; word < CHANNEL_WORDS; word++)
      case_vis[index * CHANNEL_WORDS + word] = case_vis[source * CHANNEL_WORDS + word];
    return index;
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
    res_in_valid = ($urandom_range(99) < res_density);
    res_in_chan = 15'($urandom);
    res_in_ant = 7'($urandom_range(64));
    res_in_data = {$urandom, $urandom, $urandom};
  end

  // 0 normal, 1 either side of a reset edge, 2 inside the reset
  function automatic int core_window();
    if (!core_rst_n) return (core_cycle - core_fall_cycle >= 7) ? 2 : 1;
    if (core_cycle - core_rise_cycle < 9) return 1;
    return 0;
  endfunction

  function automatic int halves_busy(int copy);
    int busy;
    busy = 0;
    for (int id = 0; id < entry_count; id++)
      if (entry_chan[id] % 2 == copy &&
          (entry_state[id] == ENTRY_PENDING || entry_state[id] == ENTRY_DRAINING ||
           (entry_state[id] == ENTRY_DONE && core_cycle < entry_done[id] + HALF_MARGIN)))
        busy++;
    return busy;
  endfunction

  // own word of either copy
  function automatic void check_own_word();
    int id;
    logic [95:0] expected;
    id = -1;
    for (int index = 0; index < entry_count; index++)
      if (entry_chan[index] % 2 == res_out_chan % 2 &&
          (entry_state[index] == ENTRY_PENDING || entry_state[index] == ENTRY_DRAINING)) begin
        id = index;
        break;
      end
    if (id < 0) begin
      fail($sformatf("res_out: unexpected own word chan %0d ant %0d data %h", res_out_chan, res_out_ant, res_out_data));
      return;
    end
    entry_state[id] = ENTRY_DRAINING;
    expected = case_res[entry_case[id] * RESULT_WORDS + entry_ant[id]];
    checks++;
    if (res_out_chan !== 15'(entry_chan[id]) || res_out_ant !== 7'(entry_ant[id]) || res_out_data !== expected)
      fail($sformatf("res_out: expected chan %0d ant %0d data %h (case %s, copy %0d), seen chan %0d ant %0d data %h",
                     entry_chan[id], entry_ant[id], expected, case_names[entry_case[id]], entry_chan[id] % 2,
                     res_out_chan, res_out_ant, res_out_data));
    entry_ant[id]++;
    if (entry_ant[id] == RESULT_WORDS) begin
      entry_state[id] = ENTRY_DONE;
      entry_done[id] = core_cycle;
      channels_checked++;
      note($sformatf("channel %0d results of copy %0d checked (case %s)", entry_chan[id], entry_chan[id] % 2,
                     case_names[entry_case[id]]));
    end
  endfunction

  // east output monitor
  always @(posedge core_clk) begin
    int window;
    core_cycle = core_cycle + 1;
    if (core_monitor_on) begin
      window = core_window();
      if ($isunknown(vis_out_valid) || $isunknown(res_out_valid))
        fail($sformatf("unknown valid output vis_out_valid %b res_out_valid %b", vis_out_valid, res_out_valid));
      if (vis_out_valid === 1'b1 && ($isunknown(vis_out_chan) || $isunknown(vis_out_word) || $isunknown(vis_out_data)))
        fail("vis_out: unknown field with valid high");
      if (res_out_valid === 1'b1 && ($isunknown(res_out_chan) || $isunknown(res_out_ant) || $isunknown(res_out_data)))
        fail("res_out: unknown field with valid high");

      // visibility stream two cycles later
      checks++;
      if (window == 2) begin
        if (vis_out_valid !== 1'b0) fail("vis_out_valid: expected 0 in core reset, seen 1");
      end else if (prev_vis_valid[1]) begin
        if (!(window == 1 && vis_out_valid === 1'b0)) begin
          if (vis_out_valid !== 1'b1 || vis_out_chan !== prev_vis_chan[1] || vis_out_word !== prev_vis_word[1] ||
              vis_out_data !== prev_vis_data[1])
            fail($sformatf("vis_out: expected chan %0d word %0d data %h, seen valid %b chan %0d word %0d data %h",
                           prev_vis_chan[1], prev_vis_word[1], prev_vis_data[1], vis_out_valid, vis_out_chan,
                           vis_out_word, vis_out_data));
          else forwarded_vis_words++;
        end
      end else if (vis_out_valid !== 1'b0) begin
        fail("vis_out_valid: expected 0 two cycles after an idle input, seen 1");
      end

      // result stream: upstream two cycles later, else a word of either copy
      checks++;
      if (window == 2) begin
        if (res_out_valid !== 1'b0) fail("res_out_valid: expected 0 in core reset, seen 1");
      end else if (prev_res_valid[1]) begin
        if (!(window == 1 && res_out_valid === 1'b0)) begin
          if (res_out_valid !== 1'b1 || res_out_chan !== prev_res_chan[1] || res_out_ant !== prev_res_ant[1] ||
              res_out_data !== prev_res_data[1])
            fail($sformatf("res_out: expected upstream chan %0d ant %0d data %h, seen valid %b chan %0d ant %0d data %h",
                           prev_res_chan[1], prev_res_ant[1], prev_res_data[1], res_out_valid, res_out_chan,
                           res_out_ant, res_out_data));
          else upstream_words++;
        end
      end else if (res_out_valid === 1'b1) begin
        check_own_word();
      end
    end
    prev_vis_valid[1] = prev_vis_valid[0];
    prev_vis_chan[1] = prev_vis_chan[0];
    prev_vis_word[1] = prev_vis_word[0];
    prev_vis_data[1] = prev_vis_data[0];
    prev_vis_valid[0] = vis_in_valid;
    prev_vis_chan[0] = vis_in_chan;
    prev_vis_word[0] = vis_in_word;
    prev_vis_data[0] = vis_in_data;
    prev_res_valid[1] = prev_res_valid[0];
    prev_res_chan[1] = prev_res_chan[0];
    prev_res_ant[1] = prev_res_ant[0];
    prev_res_data[1] = prev_res_data[0];
    prev_res_valid[0] = res_in_valid;
    prev_res_chan[0] = res_in_chan;
    prev_res_ant[0] = res_in_ant;
    prev_res_data[0] = res_in_data;
  end

  always @(posedge apb_clk) begin
    if (apb_monitor_on) begin
      if ($isunknown(irq) || apb_pready !== 1'b1) fail($sformatf("irq %b or apb_pready %b unknown or low", irq, apb_pready));
      if (irq_must_be_low && irq !== 1'b0) fail("irq: expected 0, seen 1");
    end
  end

  // APB transfers to one copy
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

  task automatic apb_transfer(input int copy, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    apb_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {1'(copy), address};
    apb_pwdata = write ? wdata : $urandom;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    rdata = apb_prdata;
    error = apb_pslverr;
    checks++;
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      fail($sformatf("unknown APB response from copy %0d at %h: %h %b", copy, address, rdata, error));
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 13'($urandom);
    apb_drive_time = $realtime;
  endtask

  task automatic apb_write(input int copy, input logic [11:0] address, input logic [31:0] wdata,
                           input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_transfer(copy, 1'b1, address, wdata, rdata, error);
    if (error !== expect_error)
      fail($sformatf("apb_pslverr: copy %0d write %h to %h expected %b, seen %b", copy, wdata, address,
                     expect_error, error));
  endtask

  task automatic apb_check(input int copy, input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_transfer(copy, 1'b0, address, 32'h0, rdata, error);
    if (error !== expect_error)
      fail($sformatf("apb_pslverr: copy %0d read of %h expected %b, seen %b", copy, address, expect_error, error));
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("apb_prdata: copy %0d read of %h expected %h, seen %h", copy, address, expected, rdata));
  endtask

  task automatic wait_status(input int copy, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic error;
    int tries;
    tries = 0;
    apb_transfer(copy, 1'b0, ADDR_STATUS, 32'h0, rdata, error);
    while ((rdata & mask) !== value && tries < 200) begin
      apb_idle(1);
      apb_transfer(copy, 1'b0, ADDR_STATUS, 32'h0, rdata, error);
      tries++;
    end
    checks++;
    if ((rdata & mask) !== value) fail($sformatf("copy %0d STATUS: %s not reached, seen %h", copy, what, rdata));
  endtask

  task automatic configure(input int copy, input int copies, input logic [3:0] irq_enable);
    apb_write(copy, ADDR_COPIES, 32'(copies));
    apb_write(copy, ADDR_LIMIT, 32'd128);
    apb_write(copy, ADDR_RATIO, 32'd256);
    apb_write(copy, ADDR_IRQ_ENABLE, 32'(irq_enable));
    apb_write(copy, ADDR_CTRL, 32'h1);
    wait_status(copy, STATUS_CAPTURE, STATUS_CAPTURE, "CAPTURE after ENABLE");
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

  task automatic send_words(input int chan, input int case_index, input int first, input int last, input int gap_percent);
    for (int word = first; word <= last; word++) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) vis_gap($urandom_range(1, 3));
      vis_drive(1'b1, chan, word, (case_index >= 0) ? case_vis[case_index * CHANNEL_WORDS + word] : random_word());
      core_step();
    end
    vis_drive(1'b0, $urandom, $urandom, random_word());
  endtask

  // owned channel of copy (chan mod 2), sent when that copy has a free half
  task automatic send_owned(input int chan, input int case_index, input int gap_percent = 0);
    int id;
    while (halves_busy(chan % 2) >= 2) vis_gap(1);
    id = entry_count;
    entry_chan[id] = chan;
    entry_case[id] = case_index;
    entry_state[id] = ENTRY_PENDING;
    entry_ant[id] = 0;
    entry_done[id] = 0;
    entry_count++;
    send_words(chan, case_index, 0, CHANNEL_WORDS - 1, gap_percent);
  endtask

  task automatic wait_results(input longint max_cycles, input string what);
    longint start;
    bit open;
    start = core_cycle;
    do begin
      open = 1'b0;
      for (int id = 0; id < entry_count; id++)
        if (entry_state[id] == ENTRY_PENDING || entry_state[id] == ENTRY_DRAINING) open = 1'b1;
      if (open) core_step();
    end while (open && core_cycle - start < max_cycles);
    checks++;
    if (open) fail($sformatf("%s: results missing after %0d cycles", what, max_cycles));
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
    core_monitor_on = 1'b1;
    core_wait(16);
    apb_idle(6);
    apb_monitor_on = 1'b1;
    note("resets released");
  endtask

  task automatic check_counts(input int copy, input int solved);
    apb_check(copy, ADDR_COUNT_OVERRUN, 32'h0);
    apb_check(copy, ADDR_COUNT_MALFORMED, 32'h0);
    apb_check(copy, ADDR_COUNT_SOLVED, 32'(solved));
    apb_check(copy, ADDR_COUNT_STALL, 32'h0);
  endtask

  // workload: each copy owns every other channel
  task automatic test_workload();
    int cases [8];
    cases[0] = load_case("rand5");
    cases[1] = load_case("zero_den");
    cases[2] = load_case("tie");
    cases[3] = load_case("rand1");
    cases[4] = load_case("same_half_a");
    cases[5] = load_case("rand3");
    cases[6] = cases[1];
    cases[7] = cases[0];
    initial_reset();
    configure(0, 2, 4'h0);
    configure(1, 2, 4'h0);
    res_density = 10;
    irq_must_be_low = 1'b1;
    for (int chan = 0; chan < 8; chan++) send_owned(chan, cases[chan], (chan == 3) ? 2 : 0);
    wait_results(80000, "pair workload");
    res_density = 0;
    apb_idle(10);
    check_counts(0, 4);
    check_counts(1, 4);
    apb_check(0, ADDR_STATUS, 32'h204);
    apb_check(1, ADDR_STATUS, 32'h204);
  endtask

  // registers of both copies, RATIO per channel, event counts, irq and a core reset
  task automatic test_regs();
    int lim1, zero_den, near_tie, power, unit_low, unit_high;
    int unit;
    lim1 = load_case("lim1");
    zero_den = load_case("zero_den");
    near_tie = load_case("near_tie");
    check_reference(lim1);
    check_reference(near_tie);

    // build channels and their results at LIMIT 1
    power = make_power_case("power");
    expect_first(power, 256);
    unit = make_unit_case("unit");
    unit_low = copy_case(unit, "unit_ratio_0");
    unit_high = copy_case(unit, "unit_ratio_65535");
    expect_first(unit_low, 0);
    expect_first(unit_high, 65535);
    checks++;
    if (case_res[unit_low * RESULT_WORDS + 64] !== 96'h0001_0001 ||
        case_res[unit_high * RESULT_WORDS + 64] !== 96'h0101_0101)
      fail($sformatf("unit case: status %h at RATIO 0 and %h at RATIO 65535, the test of iteration 1 must fail and pass",
                     case_res[unit_low * RESULT_WORDS + 64], case_res[unit_high * RESULT_WORDS + 64]));
    initial_reset();
    irq_must_be_low = 1'b1;
    for (int copy = 0; copy < 2; copy++) begin
      apb_check(copy, ADDR_ID, ID_VALUE);
      apb_check(copy, ADDR_COPY_ID, 32'(copy));
      apb_check(copy, ADDR_COPIES, 32'd16);
      apb_check(copy, 12'h030, 32'h0, 32'hFFFF_FFFF, 1'b1);
      apb_write(copy, ADDR_COPY_ID, 32'h3, 1'b1);
      apb_write(copy, ADDR_COPIES, 32'd33, 1'b1);
    end

    // each copy keeps its own registers
    apb_write(1, ADDR_COPIES, 32'd2);
    apb_check(0, ADDR_COPIES, 32'd16);
    apb_check(1, ADDR_COPIES, 32'd2);
    apb_write(0, ADDR_RATIO, 32'h1234);
    apb_check(1, ADDR_RATIO, 32'h100);
    apb_check(0, ADDR_RATIO, 32'h1234);
    configure(0, 2, 4'h0);
    configure(1, 2, 4'h0);
    apb_write(0, ADDR_LIMIT, 32'd1);
    apb_write(1, ADDR_LIMIT, 32'd1);
    apb_idle(4);
    res_density = 15;

    // one channel each, then irq from each copy alone
    send_owned(0, lim1);
    send_owned(1, lim1);
    wait_results(20000, "pair first channels");
    irq_must_be_low = 1'b0;
    apb_write(1, ADDR_IRQ_ENABLE, 32'h4);
    apb_idle(3);
    checks++;
    if (irq !== 1'b1) fail("irq: expected 1 from copy 1 SOLVED");
    apb_write(1, ADDR_STATUS, 32'h4);
    apb_idle(3);
    checks++;
    if (irq !== 1'b0) fail("irq: expected 0 after copy 1 STATUS cleared");
    apb_write(0, ADDR_IRQ_ENABLE, 32'h4);
    apb_idle(3);
    checks++;
    if (irq !== 1'b1) fail("irq: expected 1 from copy 0 SOLVED");
    apb_write(0, ADDR_STATUS, 32'hF);
    apb_idle(3);
    checks++;
    if (irq !== 1'b0) fail("irq: expected 0 after copy 0 STATUS cleared");
    apb_write(0, ADDR_IRQ_ENABLE, 32'h0);
    apb_write(1, ADDR_IRQ_ENABLE, 32'h0);
    irq_must_be_low = 1'b1;

    // Copy 0 solves one channel at RATIO 0, 65535 and 0 in turn, and each status word shows the test of
    // iteration 1 under the channel's own RATIO. Its channels come with valid-low gaps. Copy 1 takes the
    // near-ties of the reciprocal and the power-of-two denominators.
    note("RATIO 0, 65535 and 0 in copy 0, near-ties and power-of-two denominators in copy 1");
    apb_write(0, ADDR_RATIO, 32'd0);
    apb_idle(6);
    send_owned(8, unit_low, 2);
    send_owned(9, near_tie);
    wait_results(20000, "RATIO 0 and near-ties");
    apb_write(0, ADDR_RATIO, 32'd65535);
    apb_idle(6);
    send_owned(10, unit_high, 2);
    send_owned(11, power);
    wait_results(20000, "RATIO 65535 and power-of-two denominators");
    apb_write(0, ADDR_RATIO, 32'd0);
    apb_idle(6);
    send_owned(12, unit_low, 2);

    // abandon a capture in copy 1 with the next word 0
    send_words(13, lim1, 0, 99, 0);
    send_owned(15, lim1);
    wait_results(20000, "RATIO 0 again and an abandoned capture");
    apb_write(0, ADDR_RATIO, 32'd256);
    res_density = 0;
    apb_idle(6);
    apb_check(0, ADDR_COUNT_SOLVED, 32'd4);
    apb_check(1, ADDR_COUNT_SOLVED, 32'd4);
    apb_check(0, ADDR_COUNT_MALFORMED, 32'd0);
    apb_check(1, ADDR_COUNT_MALFORMED, 32'd1);
    apb_check(1, ADDR_STATUS, 32'h206);

    // A solve of copy 0 that ends behind its held results waits as exactly one stall. Read the count
    // twice during the hold, since a count that stepped with the stalled cycles could match once.
    note("res_in_valid held while copy 0 solves two channels");
    res_density = 100;
    send_owned(14, lim1);
    send_owned(16, lim1);
    for (int look = 0; look < 2; look++) begin
      core_wait(2000);
      apb_check(0, ADDR_COUNT_STALL, 32'd1);
      apb_check(1, ADDR_COUNT_STALL, 32'd0);
    end
    res_density = 15;
    wait_results(20000, "stall behind held results");
    res_density = 0;
    apb_idle(6);
    apb_check(0, ADDR_COUNT_STALL, 32'd1);
    apb_check(0, ADDR_COUNT_SOLVED, 32'd6);
    apb_check(0, ADDR_STATUS, 32'h20C);
    apb_write(0, ADDR_STATUS, 32'hF);
    apb_write(1, ADDR_STATUS, 32'hF);
    res_density = 15;

    // core reset of both copies during their solves
    apb_write(0, ADDR_LIMIT, 32'd128);
    apb_write(1, ADDR_LIMIT, 32'd128);
    send_owned(2, zero_den);
    send_owned(3, zero_den);
    core_wait(1000);
    core_step();
    core_rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    for (int id = 0; id < entry_count; id++)
      if (entry_state[id] != ENTRY_DONE) entry_state[id] = ENTRY_CANCELLED;
    note("core_rst_n asserted");
    fork
      send_words(4, -1, 0, 199, 0);
      begin
        for (int copy = 0; copy < 2; copy++) begin
          wait_status(copy, STATUS_CORE_RESET, STATUS_CORE_RESET, "CORE_RESET");
          apb_check(copy, ADDR_COUNT_SOLVED, 32'h0, 32'hFFFF_FFFF, 1'b1);
        end
      end
    join
    core_step();
    core_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
    note("core_rst_n released");
    for (int copy = 0; copy < 2; copy++) begin
      wait_status(copy, STATUS_CORE_RESET | STATUS_CAPTURE, STATUS_CAPTURE, "CAPTURE after core reset");
      apb_check(copy, ADDR_STATUS, 32'h200);
      apb_check(copy, ADDR_COUNT_SOLVED, 32'h0);
    end
    send_owned(5, zero_den);
    send_owned(6, zero_den);
    wait_results(30000, "pair after core reset");
    res_density = 0;
    apb_idle(6);
    check_counts(0, 1);
    check_counts(1, 1);
    apb_write(0, ADDR_STATUS, 32'hF);
    apb_write(1, ADDR_STATUS, 32'hF);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + test_name.len() * 7919));
    drive_delay_ns = core_period_ns / 8.0;
    apb_phase_ns = 0.5 + real'($urandom_range(8000)) / 1000.0;
    $display("PROGRESS pair test %s seed %0d core_clk %0.4f ns apb phase %0.3f ns", test_name, seed, core_period_ns,
             apb_phase_ns);
    run_clocks();
    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    $display("PROGRESS %0d channels checked, %0d checks, %0d forwarded vis words, %0d upstream result words, %0d errors",
             channels_checked, checks, forwarded_vis_words, upstream_words, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1;
    while (core_cycle < 150_000) @(posedge core_clk);
    $display("ERROR watchdog: %s did not finish in 150000 core cycles", test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
