// Four-state reset testbench

module gcal_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF_NS = 0.37035;
  localparam real APB_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int CHANNEL_WORDS = 2080;
  localparam int RESULT_WORDS = 65;
  localparam int FIRST_CHANNEL = 32;
  localparam int SECOND_CHANNEL = 48;
  localparam int RESULT_TIMEOUT = 20000;
  localparam int MAX_REPORTS = 20;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ITER_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_RATIO = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [4:0]   copy_id = 'x;
  logic         vis_in_valid = 1'bx;
  logic [14:0]  vis_in_chan = 'x;
  logic [11:0]  vis_in_word = 'x;
  logic [127:0] vis_in_data = 'x;
  logic         vis_out_valid;
  logic [14:0]  vis_out_chan;
  logic [11:0]  vis_out_word;
  logic [127:0] vis_out_data;
  logic         res_in_valid = 1'bx;
  logic [14:0]  res_in_chan = 'x;
  logic [6:0]   res_in_ant = 'x;
  logic [95:0]  res_in_data = 'x;
  logic         res_out_valid;
  logic [14:0]  res_out_chan;
  logic [6:0]   res_out_ant;
  logic [95:0]  res_out_data;
  logic         apb_psel = 1'bx;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode = 1'bx;
  logic         scan_en = 1'bx;
  logic [16:0]  scan_in = 'x;
  logic [16:0]  scan_out;

  gcal dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // SRAM and clock-gate controls inside the design
  logic [19:0]       sram_ce;
  logic [19:0]       sram_we;
  logic [19:0]       sram_addr_known;
  logic [3:0]        gate_enable;
  logic [3:0]        gated_clock;
  string             sram_name [20];
  string             gate_name [4];

  for (genvar s = 0; s < 16; s++) begin : g_vis
    assign sram_ce[s] = dut.u_visbuf.g_sram[s].u_sram.ce;
    assign sram_we[s] = dut.u_visbuf.g_sram[s].u_sram.we;
    assign sram_addr_known[s] = !$isunknown(dut.u_visbuf.g_sram[s].u_sram.addr);
    initial sram_name[s] = $sformatf("u_visbuf.g_sram[%0d].u_sram", s);
  end

  assign sram_ce[16] = dut.u_bcast.u_sram.ce;
  assign sram_we[16] = dut.u_bcast.u_sram.we;
  assign sram_addr_known[16] = !$isunknown(dut.u_bcast.u_sram.addr);

  for (genvar s = 0; s < 2; s++) begin : g_gain
    assign sram_ce[17 + s] = dut.u_seq.g_gain[s].u_sram.ce;
    assign sram_we[17 + s] = dut.u_seq.g_gain[s].u_sram.we;
    assign sram_addr_known[17 + s] = !$isunknown(dut.u_seq.g_gain[s].u_sram.addr);
    initial sram_name[17 + s] = $sformatf("u_seq.g_gain[%0d].u_sram", s);
  end

  assign sram_ce[19] = dut.u_seq.u_model.ce;
  assign sram_we[19] = dut.u_seq.u_model.we;
  assign sram_addr_known[19] = !$isunknown(dut.u_seq.u_model.addr);

  for (genvar pol = 0; pol < 2; pol++) begin : g_lane_gate
    assign gate_enable[pol] = dut.g_pol[pol].u_gate.enable;
    assign gated_clock[pol] = dut.g_pol[pol].u_gate.gated_clk;
    initial gate_name[pol] = $sformatf("g_pol[%0d].u_gate", pol);
  end

  assign gate_enable[2] = dut.u_update_gate.enable;
  assign gated_clock[2] = dut.u_update_gate.gated_clk;
  assign gate_enable[3] = dut.u_load.u_gate.enable;
  assign gated_clock[3] = dut.u_load.u_gate.gated_clk;

  initial begin
    sram_name[16] = "u_bcast.u_sram";
    sram_name[19] = "u_seq.u_model";
    gate_name[2] = "u_update_gate";
    gate_name[3] = "u_load.u_gate";
  end

  // checker state
  bit  core_armed = 1'b0;
  bit  apb_armed = 1'b0;
  bit  quiet_armed = 1'b0;
  int  errors = 0;
  int  core_checks = 0;
  int  apb_checks = 0;
  int  core_cycle = 0;
  int  last_unknown_cycle = -1;
  int  reset_cycles = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("reset: ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("reset: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // list the core-domain signals that are unknown now
  function automatic string core_unknowns();
    string found;
    found = "";
    if ($isunknown(vis_out_valid)) found = {found, " vis_out_valid"};
    if ($isunknown(vis_out_chan)) found = {found, " vis_out_chan"};
    if ($isunknown(vis_out_word)) found = {found, " vis_out_word"};
    if ($isunknown(vis_out_data)) found = {found, " vis_out_data"};
    if ($isunknown(res_out_valid)) found = {found, " res_out_valid"};
    if (res_out_valid === 1'b1 && $isunknown({res_out_chan, res_out_ant, res_out_data}))
      found = {found, " res_out_chan/ant/data while res_out_valid"};
    if ($isunknown(scan_out)) found = {found, " scan_out"};
    for (int s = 0; s < 20; s++) begin
      if ($isunknown(sram_ce[s])) found = {found, " ", sram_name[s], ".ce"};
      if ($isunknown(sram_we[s])) found = {found, " ", sram_name[s], ".we"};
      if (sram_ce[s] === 1'b1 && !sram_addr_known[s]) found = {found, " ", sram_name[s], ".addr while ce"};
    end
    for (int gate = 0; gate < 4; gate++)
      if ($isunknown(gate_enable[gate])) found = {found, " ", gate_name[gate], ".enable"};
    if ($isunknown(dut.lane_out_valid)) found = {found, " lane_out_valid"};
    if ($isunknown({dut.upd_valid, dut.upd_done, dut.upd_busy})) found = {found, " upd_valid/upd_done/upd_busy"};
    return found;
  endfunction

  // List the valid state behind the clock gates that is not at its reset value.
  logic [3:0] lane_state [2][4];

  for (genvar pol = 0; pol < 2; pol++) begin : g_lane_state
    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign lane_state[pol][j] = {dut.g_pol[pol].g_lane[j].u_lane.entry_valid,
                                   dut.g_pol[pol].g_lane[j].u_lane.product_valid,
                                   dut.g_pol[pol].g_lane[j].u_lane.term_valid,
                                   dut.g_pol[pol].g_lane[j].u_lane.out_valid};
    end
  end

  function automatic string gated_state();
    string found;
    found = "";
    for (int pol = 0; pol < 2; pol++)
      for (int j = 0; j < 4; j++)
        if (lane_state[pol][j] !== 4'b0000)
          found = {found, $sformatf(" g_pol[%0d].g_lane[%0d] valid stages %b", pol, j, lane_state[pol][j])};
    if ({dut.u_update.busy, dut.u_update.out_valid, dut.u_update.done_valid} !== 3'b000)
      found = {found, $sformatf(" u_update busy/out_valid/done_valid %b",
                                {dut.u_update.busy, dut.u_update.out_valid, dut.u_update.done_valid})};
    if ({dut.u_load.pair_pend, dut.u_load.vis_wr_en, dut.u_load.fill_start, dut.u_load.fill_stop,
         dut.u_load.fill_active, dut.u_load.fill_read, dut.u_load.model_wr_en} !== 7'd0)
      found = {found, $sformatf(" u_load pair_pend/vis_wr_en/fill_start/fill_stop/fill_active/fill_read/model_wr_en %b",
                                {dut.u_load.pair_pend, dut.u_load.vis_wr_en, dut.u_load.fill_start, dut.u_load.fill_stop,
                                 dut.u_load.fill_active, dut.u_load.fill_read, dut.u_load.model_wr_en})};
    return found;
  endfunction

  function automatic string apb_unknowns();
    string found;
    found = "";
    if ($isunknown(apb_pready)) found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    if ($isunknown(irq)) found = {found, " irq"};
    if ($isunknown(apb_prdata)) found = {found, " apb_prdata"};
    return found;
  endfunction

  // Check the gated units in the first cycle after each internal core reset, before they can move.
  // The check waits for the falling clock edge to stay clear of the flops' own updates.
  int core_releases = 0;

  always @(negedge dut.core_rst) begin
    string found;
    @(negedge core_clk);
    core_releases++;
    found = gated_state();
    if (found != "")
      fail({"gated state not cleared by the core reset:", found});
    else
      note("internal core reset released, every valid stage behind the clock gates is 0");
  end

  // check the core domain at every edge once its reset pin has risen
  always @(posedge core_clk) begin
    string found;
    core_cycle++;
    found = core_unknowns();
    if (found != "")
      last_unknown_cycle = core_cycle;
    if (core_armed) begin
      core_checks++;
      if (found != "")
        fail({"unknown:", found});
    end
    if (dut.core_rst === 1'b1) begin
      reset_cycles++;
      for (int gate = 0; gate < 4; gate++)
        if (gate_enable[gate] !== 1'b1)
          fail($sformatf("%s.enable is %b during core reset, so the reset may not reach the flops behind it",
                         gate_name[gate], gate_enable[gate]));
    end
    if (quiet_armed && (dut.lane_out_valid !== '0 || dut.upd_valid !== 1'b0 || dut.upd_done !== 1'b0))
      fail($sformatf("stale pipeline state after core reset: lane_out_valid %b upd_valid %b upd_done %b",
                     dut.lane_out_valid, dut.upd_valid, dut.upd_done));
  end

  // Check the gated clocks in the high phase, where an unknown latched enable shows.
  always @(posedge core_clk) begin
    #(CORE_HALF_NS / 2.0);
    if (core_armed)
      for (int gate = 0; gate < 4; gate++)
        if ($isunknown(gated_clock[gate]))
          fail({"unknown: ", gate_name[gate], ".gated_clk"});
  end

  always @(posedge apb_clk) begin
    string found;
    if (apb_armed) begin
      apb_checks++;
      found = apb_unknowns();
      if (found != "")
        fail({"unknown:", found});
    end
  end

  // APB transfers
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_clk);
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h answered pslverr %b", wdata, address, error));
  endtask

  // Poll STATUS until the core is out of reset and holds ENABLE.
  task automatic wait_capture();
    logic [31:0] status;
    logic error;
    for (int poll = 0; poll < 100; poll++) begin
      apb_transfer(1'b0, ADDR_STATUS, '0, status, error);
      if (status[9:8] === 2'b10) begin
        note($sformatf("STATUS %h, capture enabled", status));
        return;
      end
    end
    fail($sformatf("capture not enabled after 100 STATUS reads, last %h", status));
  endtask

  // Hold a reset over the given rising edges and at least the given low time.
  task automatic hold_reset(input realtime start, input int edges, input realtime low_time, input bit apb);
    repeat (edges) begin
      if (apb)
        @(posedge apb_clk);
      else
        @(posedge core_clk);
    end
    #0.1;
    if ($realtime < start + low_time)
      #(start + low_time - $realtime);
  endtask

  // visibility stream
  logic [127:0] case_vis [CHANNEL_WORDS];
  logic [95:0]  case_res [RESULT_WORDS];
  logic [31:0]  case_cfg [6];

  task automatic vis_idle();
    vis_in_valid = 1'b0;
    vis_in_chan = '0;
    vis_in_word = '0;
    vis_in_data = '0;
  endtask

  task automatic send_channel(int channel);
    note($sformatf("sending channel %0d", channel));
    for (int word = 0; word < CHANNEL_WORDS; word++) begin
      @(posedge core_clk);
      #0.1;
      vis_in_valid = 1'b1;
      vis_in_chan = 15'(channel);
      vis_in_word = 12'(word);
      vis_in_data = case_vis[word];
    end
    @(posedge core_clk);
    #0.1;
    vis_idle();
  endtask

  // result collection
  int expect_channel = -1;
  int results_seen = 0;

  always @(posedge core_clk) begin
    if (core_armed && res_out_valid === 1'b1) begin
      if (int'(res_out_chan) != expect_channel) begin
        fail($sformatf("result word of channel %0d antenna %0d, expected channel %0d", res_out_chan, res_out_ant, expect_channel));
      end else if (results_seen >= RESULT_WORDS) begin
        fail($sformatf("extra result word antenna %0d", res_out_ant));
      end else begin
        if (int'(res_out_ant) != results_seen)
          fail($sformatf("result antenna %0d, expected %0d", res_out_ant, results_seen));
        else if (res_out_data !== case_res[results_seen])
          fail($sformatf("result antenna %0d data %h, expected %h", res_out_ant, res_out_data, case_res[results_seen]));
        results_seen++;
      end
    end
  end

  task automatic wait_results();
    for (int cycle = 0; cycle < RESULT_TIMEOUT && results_seen < RESULT_WORDS; cycle++)
      @(posedge core_clk);
    if (results_seen < RESULT_WORDS)
      fail($sformatf("%0d of %0d result words of channel %0d seen", results_seen, RESULT_WORDS, expect_channel));
    else
      note($sformatf("all %0d result words of channel %0d seen and matched", RESULT_WORDS, expect_channel));
  endtask

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    for (int word = 0; word < CHANNEL_WORDS; word++)
      case_vis[word] = 'x;
    $readmemh({cases, "/lim1.vis.hex"}, case_vis);
    $readmemh({cases, "/lim1.res.hex"}, case_res);
    $readmemh({cases, "/lim1.cfg.hex"}, case_cfg);
    if ($isunknown(case_vis[CHANNEL_WORDS - 1]) || $isunknown(case_res[RESULT_WORDS - 1]) || $isunknown(case_cfg[5]))
      $fatal(1, "reset: case lim1 missing or short in %s", cases);

    // Hold both resets from time 0 and leave the other inputs unknown for the first cycles.
    // An unknown reset pin would release the synchronizer, because its clear takes the else branch.
    note("both resets asserted, every register and input unknown");
    repeat (3) @(posedge core_clk);
    #0.1;
    copy_id = 5'd0;
    vis_idle();
    res_in_valid = 1'b0;
    res_in_chan = '0;
    res_in_ant = '0;
    res_in_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    note("inputs idle");

    // Release each reset after its minimum pulse.
    fork
      begin
        hold_reset(0.0, CORE_RESET_CYCLES - 3, CORE_RESET_CYCLES * 2.0 * CORE_HALF_NS, 1'b0);
        core_rst_n = 1'b1;
        core_armed = 1'b1;
        note($sformatf("core_rst_n released after %0d core_clk cycles, core checks armed", CORE_RESET_CYCLES));
      end
      begin
        hold_reset(0.0, APB_RESET_CYCLES, APB_RESET_CYCLES * 2.0 * APB_HALF_NS, 1'b1);
        apb_rst_n = 1'b1;
        apb_armed = 1'b1;
        note($sformatf("apb_rst_n released after %0d apb_clk cycles, APB checks armed", APB_RESET_CYCLES));
      end
    join
    note($sformatf("last core cycle with an unknown held signal during reset: %0d", last_unknown_cycle));

    // idle, then configure and send lim1
    repeat (IDLE_CYCLES) @(posedge core_clk);
    note($sformatf("%0d idle cycles done", IDLE_CYCLES));
    apb_write(ADDR_ITER_LIMIT, case_cfg[0]);
    apb_write(ADDR_RATIO, case_cfg[1]);
    apb_write(ADDR_CTRL, 32'd1);
    wait_capture();
    expect_channel = FIRST_CHANNEL;
    results_seen = 0;
    send_channel(FIRST_CHANNEL);
    wait_results();

    // Pulse the core reset alone in mid-solve, while the update unit holds jobs.
    expect_channel = SECOND_CHANNEL;
    results_seen = 0;
    send_channel(SECOND_CHANNEL);
    for (int cycle = 0; cycle < RESULT_TIMEOUT && dut.upd_busy !== 1'b1; cycle++)
      @(posedge core_clk);
    if (dut.upd_busy !== 1'b1)
      fail("update unit never busy in the second solve");
    repeat (20) @(posedge core_clk);
    if (dut.lane_gate_en !== 2'b11 && dut.update_gate_en !== 1'b1)
      fail($sformatf("no clock gate open at the mid-solve reset: lane %b update %b", dut.lane_gate_en, dut.update_gate_en));
    note($sformatf("core reset alone in mid-solve, lane gates %b, update gate %b, state to clear:%s",
                   dut.lane_gate_en, dut.update_gate_en, gated_state()));
    #0.2;
    core_rst_n = 1'b0;
    hold_reset($realtime, CORE_RESET_CYCLES, CORE_RESET_CYCLES * 2.0 * CORE_HALF_NS, 1'b0);
    core_rst_n = 1'b1;
    note("core_rst_n released, the abandoned channel must leave no trace");

    // Watch the gated units from the internal release until the next solve.
    repeat (5) @(posedge core_clk);
    quiet_armed = 1'b1;
    wait_capture();
    send_channel(SECOND_CHANNEL);
    quiet_armed = 1'b0;
    wait_results();

    repeat (50) @(posedge core_clk);
    note($sformatf("%0d core-domain and %0d APB-domain cycles checked, clock gates open in %0d core reset cycles",
                   core_checks, apb_checks, reset_cycles));
    if (core_releases != 2)
      fail($sformatf("%0d internal core reset releases seen, expected 2", core_releases));
    if (errors != 0) begin
      $display("reset: %0d errors", errors);
      $display("FAIL");
      $fatal(1, "reset check failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
