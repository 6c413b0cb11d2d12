// APB register file

module gcal_regs (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic [4:0]  copy_id,

  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [5:0]  cfg_copies,
  output logic [7:0]  cfg_iter_limit,
  output logic [15:0] cfg_ratio,
  input  logic        cfg_capture_active,

  input  logic        ev_overrun,
  input  logic        ev_malformed,
  input  logic        ev_solved,
  input  logic        ev_stall,
  input  logic        ev_limit
);

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_COPIES          = 12'h008;
  localparam logic [11:0] ADDR_ITER_LIMIT      = 12'h00C;
  localparam logic [11:0] ADDR_RATIO           = 12'h010;
  localparam logic [11:0] ADDR_STATUS          = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h018;
  localparam logic [11:0] ADDR_COPY_ID         = 12'h01C;
  localparam logic [11:0] ADDR_COUNT_OVERRUN   = 12'h020;
  localparam logic [11:0] ADDR_COUNT_MALFORMED = 12'h024;
  localparam logic [11:0] ADDR_COUNT_SOLVED    = 12'h028;
  localparam logic [11:0] ADDR_COUNT_STALL     = 12'h02C;
  localparam logic [11:0] ADDR_COUNT_LIMIT     = 12'h030;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h47434C03;

  localparam logic [5:0]  COPIES_RESET     = 6'd16;
  localparam logic [7:0]  ITER_LIMIT_RESET = 8'd128;
  localparam logic [15:0] RATIO_RESET      = 16'h0100;

  // apb_clk side

  logic        ctrl_enable_q;
  logic [5:0]  copies_q;
  logic [7:0]  iter_limit_q;
  logic [15:0] ratio_q;
  logic [4:0]  irq_enable_q;
  logic [4:0]  status_q;

  logic        core_in_reset;
  logic        capture_active;
  logic [31:0] count_gray;
  logic [31:0] count_binary;
  logic [7:0]  limit_gray;
  logic [7:0]  limit_binary;
  logic [4:0]  irq_status;

  // the enabled events that fired, read in one access by the interrupt handler
  assign irq_status = status_q & irq_enable_q;

  // decode the APB phases
  logic setup;
  logic access;

  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;

  // decode the address and check the access
  logic        mapped;
  logic        read_only;
  logic        core_backed;
  logic        in_range;
  logic [31:0] read_value;
  logic        access_error;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    core_backed = 1'b0;
    in_range = 1'b1;
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        in_range = apb_pwdata <= 32'd1;
        read_value = {31'd0, ctrl_enable_q};
      end
      ADDR_COPIES: begin
        in_range = apb_pwdata >= 32'd1 && apb_pwdata <= 32'd32;
        read_value = {26'd0, copies_q};
      end
      ADDR_ITER_LIMIT: begin
        in_range = apb_pwdata >= 32'd1 && apb_pwdata <= 32'd128;
        read_value = {24'd0, iter_limit_q};
      end
      ADDR_RATIO: begin
        in_range = apb_pwdata <= 32'd65535;
        read_value = {16'd0, ratio_q};
      end
      ADDR_STATUS: begin
        read_value = {22'd0, capture_active, core_in_reset, 3'd0, status_q};
      end
      ADDR_IRQ_ENABLE: begin
        in_range = apb_pwdata <= 32'd31;
        read_value = {27'd0, irq_enable_q};
      end
      ADDR_COPY_ID: begin
        read_only = 1'b1;
        read_value = {27'd0, copy_id};
      end
      ADDR_COUNT_OVERRUN: begin
        read_only = 1'b1;
        core_backed = 1'b1;
        read_value = {24'd0, count_binary[7:0]};
      end
      ADDR_COUNT_MALFORMED: begin
        read_only = 1'b1;
        core_backed = 1'b1;
        read_value = {24'd0, count_binary[15:8]};
      end
      ADDR_COUNT_SOLVED: begin
        read_only = 1'b1;
        core_backed = 1'b1;
        read_value = {24'd0, count_binary[23:16]};
      end
      ADDR_COUNT_STALL: begin
        read_only = 1'b1;
        core_backed = 1'b1;
        read_value = {24'd0, count_binary[31:24]};
      end
      ADDR_COUNT_LIMIT: begin
        read_only = 1'b1;
        core_backed = 1'b1;
        read_value = {24'd0, limit_binary};
      end
      ADDR_IRQ_STATUS: begin
        read_only = 1'b1;
        read_value = {27'd0, irq_status};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
    access_error = ~mapped;
    if (core_backed && core_in_reset) begin
      access_error = 1'b1;
    end
    if (apb_pwrite && (read_only || !in_range)) begin
      access_error = 1'b1;
    end
  end

  // Register the response in the setup phase, so prdata and pslverr leave the macro from flops.
  logic [31:0] read_data_q;
  logic        slave_error_q;
  logic        setup_taken_q;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      read_data_q <= 32'd0;
      slave_error_q <= 1'b0;
      setup_taken_q <= 1'b0;
    end else begin
      read_data_q <= 32'd0;
      slave_error_q <= 1'b0;
      setup_taken_q <= setup;
      if (setup) begin
        slave_error_q <= access_error;
        if (!apb_pwrite && !access_error) begin
          read_data_q <= read_value;
        end
      end
    end
  end

  assign apb_prdata = read_data_q;
  assign apb_pslverr = slave_error_q;
  assign apb_pready = 1'b1;

  // form the write strobes
  logic write_ok;
  logic write_ctrl;
  logic write_copies;
  logic write_iter_limit;
  logic write_ratio;
  logic write_status;
  logic write_irq_enable;
  logic config_written;

  assign write_ok = access & apb_pwrite & setup_taken_q & ~slave_error_q;
  assign write_ctrl = write_ok & (apb_paddr == ADDR_CTRL);
  assign write_copies = write_ok & (apb_paddr == ADDR_COPIES);
  assign write_iter_limit = write_ok & (apb_paddr == ADDR_ITER_LIMIT);
  assign write_ratio = write_ok & (apb_paddr == ADDR_RATIO);
  assign write_status = write_ok & (apb_paddr == ADDR_STATUS);
  assign write_irq_enable = write_ok & (apb_paddr == ADDR_IRQ_ENABLE);
  assign config_written = write_ctrl | write_copies | write_iter_limit | write_ratio;

  // hold the configuration and interrupt enables
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      ctrl_enable_q <= 1'b0;
      copies_q <= COPIES_RESET;
      irq_enable_q <= 5'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable_q <= apb_pwdata[0];
      end
      if (write_copies) begin
        copies_q <= apb_pwdata[5:0];
      end
      if (write_irq_enable) begin
        irq_enable_q <= apb_pwdata[4:0];
      end
    end
  end

  // gate the iteration limit
  logic iter_limit_clk;

  gcal_clkgate u_iter_limit_gate (
    .clk       (apb_clk),
    .enable    (apb_rst | write_iter_limit),
    .test_mode (test_mode),
    .gated_clk (iter_limit_clk)
  );

  always_ff @(posedge iter_limit_clk) begin
    if (apb_rst) begin
      iter_limit_q <= ITER_LIMIT_RESET;
    end else begin
      iter_limit_q <= apb_pwdata[7:0];
    end
  end

  // gate the ratio
  logic ratio_clk;

  gcal_clkgate u_ratio_gate (
    .clk       (apb_clk),
    .enable    (apb_rst | write_ratio),
    .test_mode (test_mode),
    .gated_clk (ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (apb_rst) begin
      ratio_q <= RATIO_RESET;
    end else begin
      ratio_q <= apb_pwdata[15:0];
    end
  end

  // acknowledge the core reset indication
  logic reset_hold_core;
  logic reset_ack_q;

  gcal_sync u_sync_reset_hold (
    .clk (apb_clk),
    .d   (reset_hold_core),
    .q   (core_in_reset)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      reset_ack_q <= 1'b0;
    end else begin
      reset_ack_q <= core_in_reset;
    end
  end

  // The falling indication is the core's request for the configuration after its reset.
  logic core_request;

  assign core_request = reset_ack_q & ~core_in_reset;

  // launch a new configuration set only after the core has taken the previous one
  logic        cfg_seen_core;
  logic        cfg_ack;
  logic        cfg_pending_q;
  logic        cfg_toggle_q;
  logic        cfg_busy;
  logic        cfg_launch;
  logic        hold_enable_q;
  logic [5:0]  hold_copies_q;
  logic [7:0]  hold_iter_limit_q;
  logic [15:0] hold_ratio_q;

  gcal_sync u_sync_cfg_ack (
    .clk (apb_clk),
    .d   (cfg_seen_core),
    .q   (cfg_ack)
  );

  assign cfg_busy = cfg_toggle_q ^ cfg_ack;
  assign cfg_launch = cfg_pending_q & ~cfg_busy;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      cfg_pending_q <= 1'b1;
    end else begin
      cfg_pending_q <= config_written | core_request | (cfg_pending_q & ~cfg_launch);
    end
  end

  // gate the toggle and the held set
  logic hold_clk;

  gcal_clkgate u_hold_gate (
    .clk       (apb_clk),
    .enable    (apb_rst | cfg_launch),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (apb_rst) begin
      cfg_toggle_q <= 1'b0;
      hold_enable_q <= 1'b0;
      hold_copies_q <= COPIES_RESET;
      hold_iter_limit_q <= ITER_LIMIT_RESET;
      hold_ratio_q <= RATIO_RESET;
    end else begin
      cfg_toggle_q <= ~cfg_toggle_q;
      hold_enable_q <= ctrl_enable_q;
      hold_copies_q <= copies_q;
      hold_iter_limit_q <= iter_limit_q;
      hold_ratio_q <= ratio_q;
    end
  end

  // synchronize the capture enable
  gcal_sync u_sync_capture (
    .clk (apb_clk),
    .d   (cfg_capture_active),
    .q   (capture_active)
  );

  // synchronize the event counts
  logic [31:0] count_gray_core;

  gcal_sync #(
    .WIDTH (32)
  ) u_sync_count (
    .clk (apb_clk),
    .d   (count_gray_core),
    .q   (count_gray)
  );

  logic [7:0] limit_gray_core;

  gcal_sync #(
    .WIDTH (8)
  ) u_sync_count_limit (
    .clk (apb_clk),
    .d   (limit_gray_core),
    .q   (limit_gray)
  );

  // convert the counts to binary
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) begin
        count_binary[8*c+i] = ^(count_gray[8*c +: 8] >> i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      limit_binary[i] = ^(limit_gray >> i);
    end
  end

  // Track the counts during an APB reset and zero them during a core reset, so neither reset looks like an
  // event. Events after the core reset but before the indication falls are then still seen.
  logic [31:0] last_gray_q;
  logic [3:0]  count_changed;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      last_gray_q <= count_gray;
    end else if (core_in_reset) begin
      last_gray_q <= 32'd0;
    end else begin
      last_gray_q <= count_gray;
    end
  end

  logic [7:0] last_limit_gray_q;
  logic       limit_changed;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      last_limit_gray_q <= limit_gray;
    end else if (core_in_reset) begin
      last_limit_gray_q <= 8'd0;
    end else begin
      last_limit_gray_q <= limit_gray;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      count_changed[c] = ~core_in_reset & (count_gray[8*c +: 8] != last_gray_q[8*c +: 8]);
    end
  end

  assign limit_changed = ~core_in_reset & (limit_gray != last_limit_gray_q);

  // set the sticky status bits, an event winning over a clear in the same cycle
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_q <= 5'd0;
    end else begin
      status_q <= (status_q & ~({5{write_status}} & apb_pwdata[4:0])) | {limit_changed, count_changed};
    end
  end

  assign irq = |irq_status;

  // core_clk side

  // hold the reset indication until apb_clk acknowledges it
  logic reset_ack_core;
  logic reset_hold_q;

  gcal_sync u_sync_reset_ack (
    .clk (core_clk),
    .d   (reset_ack_q),
    .q   (reset_ack_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_hold_q <= 1'b1;
    end else if (reset_ack_core) begin
      reset_hold_q <= 1'b0;
    end
  end

  assign reset_hold_core = reset_hold_q;

  // load the shadow on each change of the synchronized toggle
  logic cfg_toggle_core;
  logic cfg_seen_q;
  logic cfg_load;
  logic cfg_valid_q;

  gcal_sync u_sync_cfg_toggle (
    .clk (core_clk),
    .d   (cfg_toggle_q),
    .q   (cfg_toggle_core)
  );

  // Follow the toggle in reset as well, so a set sent before the reset is not taken after it.
  always_ff @(posedge core_clk) begin
    cfg_seen_q <= cfg_toggle_core;
  end

  assign cfg_seen_core = cfg_seen_q;
  assign cfg_load = (cfg_toggle_core ^ cfg_seen_q) & ~core_rst;

  // Clear ENABLE while the register file is in reset, whatever the toggle does. The toggle may stand where the
  // reset puts it, and the set that the register file sends after the reset comes only once the reset ends.
  logic apb_rst_core;

  gcal_sync u_sync_apb_reset (
    .clk (core_clk),
    .d   (apb_rst),
    .q   (apb_rst_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_valid_q <= 1'b0;
      cfg_enable <= 1'b0;
    end else begin
      if (cfg_load) begin
        cfg_valid_q <= 1'b1;
        cfg_enable <= hold_enable_q;
      end
      if (apb_rst_core) begin
        cfg_enable <= 1'b0;
      end
    end
  end

  // Take the rest of a set only when it enables capture. A set sent after an APB reset alone carries
  // ENABLE = 0 and reset values, and must not change the settings of channels already captured.
  // hold_enable_q belongs to apb_clk, so it selects the data behind the gate and stays out of its enable.
  logic config_clk;

  gcal_clkgate u_config_gate (
    .clk       (core_clk),
    .enable    (core_rst | cfg_load),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      cfg_copies <= COPIES_RESET;
      cfg_iter_limit <= ITER_LIMIT_RESET;
      cfg_ratio <= RATIO_RESET;
    end else if (hold_enable_q) begin
      cfg_copies <= hold_copies_q;
      cfg_iter_limit <= hold_iter_limit_q;
      cfg_ratio <= hold_ratio_q;
    end
  end

  assign cfg_valid = cfg_valid_q;

  // Clear the counters two cycles into the reset, after the indication has been raised, so the indication
  // reaches apb_clk ahead of the cleared counts.
  logic [1:0] core_rst_delay_q;
  logic       count_clear;

  always_ff @(posedge core_clk) begin
    core_rst_delay_q <= {core_rst_delay_q[0], core_rst};
  end

  assign count_clear = core_rst & core_rst_delay_q[1];

  // count the events
  gcal_gray_count u_count_overrun (
    .clk       (core_clk),
    .test_mode (test_mode),
    .clear     (count_clear),
    .step      (ev_overrun & ~core_rst),
    .gray      (count_gray_core[7:0])
  );

  gcal_gray_count u_count_malformed (
    .clk       (core_clk),
    .test_mode (test_mode),
    .clear     (count_clear),
    .step      (ev_malformed & ~core_rst),
    .gray      (count_gray_core[15:8])
  );

  gcal_gray_count u_count_solved (
    .clk       (core_clk),
    .test_mode (test_mode),
    .clear     (count_clear),
    .step      (ev_solved & ~core_rst),
    .gray      (count_gray_core[23:16])
  );

  gcal_gray_count u_count_stall (
    .clk       (core_clk),
    .test_mode (test_mode),
    .clear     (count_clear),
    .step      (ev_stall & ~core_rst),
    .gray      (count_gray_core[31:24])
  );

  gcal_gray_count u_count_limit (
    .clk       (core_clk),
    .test_mode (test_mode),
    .clear     (count_clear),
    .step      (ev_limit & ~core_rst),
    .gray      (limit_gray_core)
  );

endmodule
