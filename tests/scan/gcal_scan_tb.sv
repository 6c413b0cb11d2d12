// Scan shift testbench

module gcal_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam int PATTERN_LENGTH = 7;
  localparam logic [PATTERN_LENGTH-1:0] PATTERN = 7'b0110001;
  localparam int WALK_SPACING = 3;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int chain_length [CHAINS];
  int chain_inversion [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int walk_seen [CHAINS];
  int longest;
  int walk_start;
  int total_cycles;
  int failures;

  // Hold the functional inputs at 0. The resets stay asserted, which must not disturb the shift.
  gcal dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (1'b0),
    .apb_rst_n     (1'b0),
    .copy_id       (5'd0),
    .vis_in_valid  (1'b0),
    .vis_in_chan   (15'd0),
    .vis_in_word   (12'd0),
    .vis_in_data   (128'd0),
    .vis_out_valid (),
    .vis_out_chan  (),
    .vis_out_word  (),
    .vis_out_data  (),
    .res_in_valid  (1'b0),
    .res_in_chan   (15'd0),
    .res_in_ant    (7'd0),
    .res_in_data   (96'd0),
    .res_out_valid (),
    .res_out_chan  (),
    .res_out_ant   (),
    .res_out_data  (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift both clocks at 10 ns, in phase
  always #5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  // Zeros, then the pattern, then a single one at its own time per chain.
  function automatic logic stream_bit(int chain, int cycle);
    if (cycle >= longest + 3 && cycle < longest + 3 + PATTERN_LENGTH)
      return PATTERN[PATTERN_LENGTH - 1 - (cycle - longest - 3)];
    return cycle == walk_start + WALK_SPACING * chain;
  endfunction

  // read the traced chain table
  task automatic read_chains(string path);
    int file;
    int index;
    int length;
    int inversion;
    int rows;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open chain table %s", path);
    for (int chain = 0; chain < CHAINS; chain++)
      chain_length[chain] = 0;
    rows = 0;
    while ($fscanf(file, "%d %d %d", index, length, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1)
        $fatal(1, "scan: bad row %0d %0d %0d in %s", index, length, inversion, path);
      chain_length[index] = length;
      chain_inversion[index] = inversion;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "scan: %s lists %0d chains, expected %0d", path, rows, CHAINS);
  endtask

  initial begin
    string path;
    logic expected;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no +chains=FILE given");
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      walk_seen[chain] = -1;
    end
    walk_start = longest + 3 + PATTERN_LENGTH + 4;
    total_cycles = walk_start + WALK_SPACING * CHAINS + longest + 4;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, total_cycles);

    // Drive bit k before rising edge k and read the chain output after it.
    @(negedge core_clk);
    for (int cycle = 1; cycle <= total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < chain_length[chain])
          continue;
        expected = stream_bit(chain, cycle - chain_length[chain] + 1) ^ 1'(chain_inversion[chain]);
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
        if (cycle > walk_start && scan_out[chain] === !1'(chain_inversion[chain]))
          walk_seen[chain] = cycle;
      end
      if (cycle % 500 == 0)
        $display("scan: %0d of %0d cycles shifted", cycle, total_cycles);
    end

    // report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan: chain %0d length %0d inversion %0d: pattern and walking one arrive after %0d cycles",
                 chain, chain_length[chain], chain_inversion[chain], chain_length[chain]);
      end else begin
        failures++;
        $display("scan: chain %0d length %0d inversion %0d: %0d mismatches, first after cycle %0d, walking one last seen after cycle %0d (expected %0d)",
                 chain, chain_length[chain], chain_inversion[chain], mismatches[chain], first_mismatch[chain],
                 walk_seen[chain], walk_start + WALK_SPACING * chain + chain_length[chain] - 1);
      end
    end
    if (failures != 0) begin
      $display("scan: %0d of %0d chains failed", failures, CHAINS);
      $display("FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
