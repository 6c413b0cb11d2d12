// Solve sequencer

module gcal_seq
  import gcal_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  // The checks also wait for the reset pin, because rst is not yet defined
  // in the cycles before the first reset reaches the synchronizer.
  input  logic                       rst_pin_n,
  output logic [1:0]                 slot,

  // configuration
  input  logic [7:0]                 cfg_iter_limit,
  input  logic [15:0]                cfg_ratio,

  // halves
  output logic [1:0]                 half_free,
  input  logic                       half_claim,
  input  logic                       half_abort,
  input  logic                       half_capture_index,
  input  logic                       half_done,
  input  logic                       half_done_index,
  input  logic [14:0]                half_done_chan,

  // model SRAM fill, slot 3
  input  logic                       model_wr_en,
  input  logic [6:0]                 model_wr_addr,
  input  logic [63:0]                model_wr_data,

  // front-end token
  output logic                       tok_half,
  output logic [4:0]                 tok_round,
  output logic [5:0]                 tok_q,
  output logic [1:0]                 tok_valid,
  output logic                       tok_first_round,
  output logic [2*LANES-1:0]         tok_lane_valid,
  output logic                       wv_rd_en,
  output logic [5:0]                 wv_rd_addr,

  // lanes
  output logic [2*LANES-1:0]         lane_valid,
  output logic                       lane_first,
  output logic                       lane_last,
  output logic [2*LANES-1:0]         lane_own,
  input  logic [2*LANES-1:0]         lane_out_valid,
  input  logic [2*LANES-1:0][39:0]   lane_num_re,
  input  logic [2*LANES-1:0][39:0]   lane_num_im,
  input  logic [2*LANES-1:0][31:0]   lane_wpp,
  input  logic [1:0][39:0]           energy,

  // update unit
  output logic                       job_valid,
  output logic                       job_pol,
  output logic [5:0]                 job_p,
  output logic [39:0]                job_num_re,
  output logic [39:0]                job_num_im,
  output logic [39:0]                job_d,
  output logic [47:0]                job_g_old,
  output logic [31:0]                job_m,
  output logic                       job_average,
  output logic                       job_first,
  output logic                       job_last,
  output logic [15:0]                ratio,
  output logic [1:0]                 abandon,
  input  logic                       upd_valid,
  input  logic                       upd_pol,
  input  logic [5:0]                 upd_p,
  input  logic [47:0]                upd_g_new,
  input  logic [31:0]                upd_w_new,
  input  logic                       upd_done,
  input  logic                       upd_done_pol,
  input  logic                       upd_converged,
  input  logic                       upd_busy,

  // weighted-vector write-back, slot 2
  output logic                       wb_wv_en,
  output logic [5:0]                 wb_wv_addr,
  output logic [255:0]               wb_wv_data,

  // result hand-over and gain reads
  output logic                       end_valid,
  output logic [14:0]                end_chan,
  output logic [7:0]                 end_iter_x,
  output logic [7:0]                 end_iter_y,
  output logic                       end_conv_x,
  output logic                       end_conv_y,
  output logic                       end_sram_x,
  output logic                       end_sram_y,
  input  logic                       end_ready,
  input  logic [3:0]                 drain_flag,
  input  logic [6:0]                 drain_ptr,
  input  logic                       res_rd_en,
  input  logic                       res_rd_sram,
  input  logic [6:0]                 res_rd_addr,
  output logic [1:0][63:0]           gain_rd_data,

  // clock gates and events
  output logic [1:0]                 lane_gate_en,
  output logic                       update_gate_en,
  output logic                       ev_stall
);

  localparam int NLANES = 2 * LANES;
  localparam int LANE_BITS = $clog2(NLANES);
  localparam int ROUNDS = (ANTENNAS + LANES - 1) / LANES;
  localparam logic [4:0] LAST_ROUND = 5'(ROUNDS - 1);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] SOLVING = 2'd3;

  localparam logic [1:0] CH_IDLE = 2'd0;
  localparam logic [1:0] CH_RUN = 2'd1;
  localparam logic [1:0] CH_END = 2'd2;

  // halves and channel
  logic [1:0][1:0]          half_state;
  logic [1:0][14:0]         half_chan;
  logic                     full_first;
  logic [1:0]               ch_state;
  logic                     start_now;
  logic                     start;
  logic                     start_half;
  logic                     solve_half;
  logic [14:0]              solve_chan;
  logic [7:0]               limit;
  logic [1:0]               start_role;
  logic [1:0]               last_final;
  logic                     end_now;

  // front end
  logic                     fe_run;
  logic [7:0]               fe_iter;
  logic [4:0]               fe_round;
  logic [3:0]               fe_k;
  logic [1:0]               fe_act;
  logic [1:0]               fe_act_next;
  logic [1:0]               rounds_pending;
  logic                     issue;
  logic                     flags_ok;
  logic [1:0]               flag_bypass;
  logic                     pending_ok;
  logic                     last_group;
  logic                     first_group;
  logic                     at_limit;
  logic [1:0][1:0][15:0]    wflag;
  logic                     s0_par;
  logic [NLANES-1:0]        s0_row_ok;
  logic [NLANES-1:0]        s0_lane_valid;
  logic [NLANES-1:0]        s0_own;
  logic [3:0][NLANES-1:0]   pipe_valid;
  logic [3:0][NLANES-1:0]   pipe_own;
  logic [3:0]               pipe_first;
  logic [3:0]               pipe_last;
  logic [1:0][5:0]          lane_flush;

  // back end
  logic [NLANES-1:0]        hold_valid;
  logic                     arrived;
  logic [NLANES-1:0][39:0]  hold_re;
  logic [NLANES-1:0][39:0]  hold_im;
  logic [NLANES-1:0][31:0]  hold_wpp;
  logic                     scan_on;
  logic [3:0]               scan_e;
  logic [4:0]               be_round;
  logic [7:0]               be_iter;
  logic [1:0][7:0]          dec_count;
  logic [1:0]               stopped;
  logic [1:0][7:0]          iterations;
  logic [1:0]               converged;
  logic [1:0]               stop_now;
  logic [1:0]               at_last;
  logic                     scan_pol;
  logic [3:0]               scan_j;
  logic [LANE_BITS-1:0]     scan_lane;
  logic [6:0]               scan_row;
  logic                     scan_present;
  logic                     scan_wait_decision;
  logic                     scan_wait_drain;
  logic                     scan_go;
  logic                     scan_send;
  logic                     scan_advance;
  logic                     scan_dispatch;
  logic                     scan_target;
  logic                     stall_drain;
  logic                     stall;
  logic                     stall_q;

  // dispatch pipeline
  logic                     d0_go;
  logic                     d0_pol;
  logic [LANE_BITS-1:0]     d0_lane;
  logic [5:0]               d0_p;
  logic                     d0_cur;
  logic                     d0_first_iter;
  logic                     d0_average;
  logic                     d1_valid;
  logic                     d1_pol;
  logic [5:0]               d1_p;
  logic [39:0]              d1_re;
  logic [39:0]              d1_im;
  logic [39:0]              d1_d;
  logic                     d1_cur;
  logic                     d1_first_iter;
  logic                     d1_average;
  logic [1:0]               done_now;

  // write-back
  logic                     wb_valid;
  logic                     wb_pol;
  logic [5:0]               wb_p;
  logic [47:0]              wb_g;
  logic [31:0]              wb_w;
  logic [1:0]               wb_par;
  logic                     wb_write;
  logic                     wb_target;
  logic [255:0]             assembly;
  logic [255:0]             assembly_next;

  // SRAMs
  logic [1:0]               gain_ce;
  logic [1:0]               gain_we;
  logic [1:0][6:0]          gain_addr;
  logic                     model_ce;
  logic [6:0]               model_addr;
  logic [63:0]              model_rd_data;

  // Count slots
  always_ff @(posedge clk) begin
    if (rst)
      slot <= 2'd0;
    else
      slot <= slot + 2'd1;
  end

  // Track the two halves
  always_comb begin
    for (int h = 0; h < 2; h++)
      half_free[h] = half_state[h] == FREE;
    start_now = ch_state == CH_IDLE && (half_state[0] == FULL || half_state[1] == FULL);
    if (half_state[0] == FULL && half_state[1] == FULL)
      start_half = full_first;
    else
      start_half = half_state[1] == FULL;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_state <= {FREE, FREE};
      full_first <= 1'b0;
    end else begin
      if (half_claim)
        half_state[half_capture_index] <= LOADING;
      if (half_abort)
        half_state[half_capture_index] <= FREE;
      if (half_done) begin
        half_state[half_done_index] <= FULL;
        if (half_state[!half_done_index] != FULL)
          full_first <= half_done_index;
      end
      if (start_now)
        half_state[start_half] <= SOLVING;
      if (ch_state == CH_END && end_ready)
        half_state[solve_half] <= FREE;
    end
  end

  // Gate the channel number of each half
  for (genvar h = 0; h < 2; h++) begin : g_half_chan
    logic half_chan_clk;
    gcal_clkgate u_half_chan_gate (
      .clk       (clk),
      .enable    (!rst && half_done && half_done_index == 1'(h)),
      .test_mode (test_mode),
      .gated_clk (half_chan_clk)
    );

    always_ff @(posedge half_chan_clk)
      half_chan[h] <= half_done_chan;
  end

  // Start and end a channel. The start pulse that clears the solve state follows one cycle
  // after the channel is taken.
  always_ff @(posedge clk) begin
    if (rst)
      start <= 1'b0;
    else
      start <= start_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_state <= CH_IDLE;
      last_final <= 2'b11;
    end else begin
      case (ch_state)
        CH_IDLE: begin
          if (start_now)
            ch_state <= CH_RUN;
        end
        CH_RUN: begin
          if (end_now)
            ch_state <= CH_END;
        end
        default: begin
          if (end_ready) begin
            ch_state <= CH_IDLE;
            last_final <= {end_sram_y, end_sram_x};
          end
        end
      endcase
    end
  end

  // Gate the channel settings
  logic channel_clk;
  gcal_clkgate u_channel_gate (
    .clk       (clk),
    .enable    (start_now),
    .test_mode (test_mode),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    solve_half <= start_half;
    solve_chan <= half_chan[start_half];
    limit <= cfg_iter_limit;
    ratio <= cfg_ratio;
    start_role <= ~last_final;
  end

  // End once both polarizations have stopped and every write has landed
  assign end_now = !start && stopped == 2'b11 && fe_act == 2'b00 && lane_flush[0] == 6'd0 && lane_flush[1] == 6'd0
                && !arrived && !scan_on && !d0_go && !d1_valid && !job_valid && !upd_busy && !upd_done && !wb_valid;

  assign end_valid = ch_state == CH_END;
  assign end_chan = solve_chan;
  assign end_iter_x = iterations[0];
  assign end_iter_y = iterations[1];
  assign end_conv_x = converged[0];
  assign end_conv_y = converged[1];
  assign end_sram_x = start_role[0] ^ !iterations[0][0];
  assign end_sram_y = start_role[1] ^ !iterations[1][0];

  // Count a word written back in this slot 2 as written already, since the broadcast reads
  // it two cycles after the write
  always_comb begin
    for (int pol = 0; pol < 2; pol++)
      flag_bypass[pol] = wb_wv_en && wb_pol == 1'(pol) && wb_p[5:2] == fe_k && wb_par[pol] == fe_iter[0];
  end

  // Check the written flags of the next group in slot 2 and decide the group in slot 3.
  // Group 15 of a round waits until every earlier round has been dispatched, so that the
  // next round's numerators find free hold registers and E of the previous iteration is
  // no longer needed.
  assign fe_act_next = fe_act & ~stop_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_ok <= 1'b0;
      pending_ok <= 1'b0;
    end else if (slot == 2'd2) begin
      flags_ok <= !start;
      for (int pol = 0; pol < 2; pol++)
        if (fe_act[pol] && !wflag[!fe_iter[0]][pol][fe_k] && !flag_bypass[pol])
          flags_ok <= 1'b0;
      pending_ok <= fe_k != 4'd15 || rounds_pending <= 2'd1;
      last_group <= fe_k == 4'd15 && fe_round == LAST_ROUND;
      first_group <= fe_k == 4'd0 && fe_round == 5'd0;
      at_limit <= fe_iter >= limit;
    end
  end

  assign issue = slot == 2'd3 && ch_state == CH_RUN && fe_run && fe_act != 2'b00 && flags_ok && pending_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_run <= 1'b0;
      fe_act <= 2'b00;
      tok_valid <= 2'b00;
      rounds_pending <= 2'd0;
    end else if (start) begin
      fe_run <= 1'b1;
      fe_act <= 2'b11;
      fe_round <= 5'd0;
      fe_k <= 4'd0;
      tok_valid <= 2'b00;
      rounds_pending <= 2'd0;
    end else begin
      fe_act <= fe_act_next;
      if (slot == 2'd3) begin
        tok_valid <= issue ? fe_act : 2'b00;
        tok_q <= {fe_k, 2'b00};
      end else begin
        tok_valid <= tok_valid & fe_act;
        tok_q[1:0] <= tok_q[1:0] + 2'd1;
      end

      if (issue) begin
        fe_k <= fe_k + 4'd1;
        if (last_group) begin
          fe_round <= 5'd0;
          if (at_limit)
            fe_run <= 1'b0;
        end else if (fe_k == 4'd15) begin
          fe_round <= fe_round + 5'd1;
        end
      end

      if (issue && fe_k == 4'd0 && !(scan_advance && scan_e == 4'(NLANES - 1)))
        rounds_pending <= rounds_pending + 2'd1;
      else if (!(issue && fe_k == 4'd0) && scan_advance && scan_e == 4'(NLANES - 1))
        rounds_pending <= rounds_pending - 2'd1;
    end
  end

  // Gate the front end's iteration count
  logic fe_iter_clk;
  gcal_clkgate u_fe_iter_gate (
    .clk       (clk),
    .enable    (!rst && (start || issue && last_group)),
    .test_mode (test_mode),
    .gated_clk (fe_iter_clk)
  );

  always_ff @(posedge fe_iter_clk) begin
    if (start)
      fe_iter <= 8'd1;
    else
      fe_iter <= fe_iter + 8'd1;
  end

  // Gate the token of each group
  logic token_clk;
  gcal_clkgate u_token_gate (
    .clk       (clk),
    .enable    (!rst && !start && slot == 2'd3),
    .test_mode (test_mode),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    tok_round <= fe_round;
    tok_first_round <= fe_round == 5'd0;
    s0_par <= !fe_iter[0];
    for (int pol = 0; pol < 2; pol++)
      for (int j = 0; j < LANES; j++)
        s0_row_ok[pol * LANES + j] <= LANES * int'(fe_round) + j < ANTENNAS;
  end

  assign tok_half = solve_half;
  assign wv_rd_en = tok_valid != 2'b00 && tok_q[1:0] == 2'd0;
  assign wv_rd_addr = {solve_half, s0_par, tok_q[5:2]};

  // Mark each lane's token and its own element
  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      for (int j = 0; j < LANES; j++) begin
        s0_lane_valid[pol * LANES + j] = tok_valid[pol] && s0_row_ok[pol * LANES + j];
        s0_own[pol * LANES + j] = tok_q == 6'(LANES * int'(tok_round) + j);
      end
    end
  end

  assign tok_lane_valid = s0_lane_valid;

  // Delay lane control to the lane inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], s0_lane_valid};
    end
    pipe_own <= {pipe_own[2:0], s0_own};
    pipe_first <= {pipe_first[2:0], tok_q == 6'd0};
    pipe_last <= {pipe_last[2:0], tok_q == 6'd63};
  end

  assign lane_valid = pipe_valid[3];
  assign lane_own = pipe_own[3];
  assign lane_first = pipe_first[3];
  assign lane_last = pipe_last[3];

  // Keep each polarization's lane clock running until its last token has left the lanes
  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      if (rst)
        lane_flush[pol] <= 6'd0;
      else if (tok_valid[pol])
        lane_flush[pol] <= 6'(LANE_FLUSH);
      else if (lane_flush[pol] != 6'd0)
        lane_flush[pol] <= lane_flush[pol] - 6'd1;
    end
  end

  assign lane_gate_en[0] = rst | lane_flush[0] != 6'd0;
  assign lane_gate_en[1] = rst | lane_flush[1] != 6'd0;

  // Gate the written flags
  logic wflag_clk;
  gcal_clkgate u_wflag_gate (
    .clk       (clk),
    .enable    (rst || start || issue && first_group || wb_write && wb_p[1:0] == 2'd3),
    .test_mode (test_mode),
    .gated_clk (wflag_clk)
  );

  // Flag each written weighted-vector word per parity and polarization
  always_ff @(posedge wflag_clk) begin
    if (rst) begin
      wflag <= '0;
    end else begin
      if (start) begin
        wflag[0] <= '1;
        wflag[1] <= '0;
      end
      if (issue && first_group)
        wflag[fe_iter[0]] <= '0;
      if (wb_write && wb_p[1:0] == 2'd3)
        wflag[!wb_par[wb_pol]][wb_pol][wb_p[5:2]] <= 1'b1;
    end
  end

  // Check that the broadcast never reads a word before it is written
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && wv_rd_en) begin
      for (int pol = 0; pol < 2; pol++)
        assert (!tok_valid[pol] || wflag[s0_par][pol][tok_q[5:2]])
          else $error("weighted-vector word %0d of polarization %0d read before it was written", tok_q[5:2], pol);
    end
  end

  // Hold a round's numerators until the update unit has taken them
  always_ff @(posedge clk) begin
    if (rst)
      arrived <= 1'b0;
    else
      arrived <= lane_out_valid != '0;
  end

  // Gate the held flags
  logic hold_valid_clk;
  gcal_clkgate u_hold_valid_gate (
    .clk       (clk),
    .enable    (rst || lane_out_valid != '0 || scan_advance && scan_e == 4'(NLANES - 1)),
    .test_mode (test_mode),
    .gated_clk (hold_valid_clk)
  );

  always_ff @(posedge hold_valid_clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      for (int l = 0; l < NLANES; l++) begin
        if (lane_out_valid[l])
          hold_valid[l] <= 1'b1;
        else if (scan_advance && scan_e == 4'(NLANES - 1))
          hold_valid[l] <= 1'b0;
      end
    end
  end

  // Gate each lane's numerators
  for (genvar l = 0; l < NLANES; l++) begin : g_hold
    logic hold_clk;
    gcal_clkgate u_hold_gate (
      .clk       (clk),
      .enable    (lane_out_valid[l]),
      .test_mode (test_mode),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_re[l] <= lane_num_re[l];
      hold_im[l] <= lane_num_im[l];
      hold_wpp[l] <= lane_wpp[l];
    end
  end

  // Scan the held jobs in antenna order, X before Y, one entry every fourth cycle
  // Dispatch the next iteration before the decision of the previous one and abandon it if
  // that decision stops the polarization. Jobs two iterations ahead wait, because they
  // would write the SRAM that holds the final gains.
  assign done_now[0] = upd_done && !upd_done_pol;
  assign done_now[1] = upd_done && upd_done_pol;
  assign stop_now[0] = done_now[0] && (upd_converged || at_last[0]);
  assign stop_now[1] = done_now[1] && (upd_converged || at_last[1]);

  // Compare the decision count with LIMIT ahead of the decision; decisions of one
  // polarization are hundreds of cycles apart
  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++)
      at_last[pol] <= dec_count[pol] + 8'd1 == limit;
  end
  assign abandon = (ch_state == CH_RUN) ? stopped : 2'b00;

  always_comb begin
    scan_pol = scan_e[0];
    scan_j = {1'b0, scan_e[3:1]};
    scan_lane = LANE_BITS'(int'(scan_pol) * LANES + int'(scan_j));
    scan_row = 7'(LANES * int'(be_round) + int'(scan_j));
    scan_target = start_role[scan_pol] ^ !be_iter[0];
    scan_present = hold_valid[scan_lane] && scan_row < 7'd64;
    scan_wait_decision = !stopped[scan_pol] && dec_count[scan_pol] + 8'd2 < be_iter;
    scan_wait_drain = drain_flag[{scan_target, scan_pol}] && scan_row >= drain_ptr;
  end

  // Judge the entry in slot 2 and act on it in slot 3. The flags and counters it reads
  // only move towards allowing a dispatch, so a judgement one cycle old is safe.
  always_ff @(posedge clk) begin
    if (rst || slot != 2'd2) begin
      scan_go <= 1'b0;
      scan_send <= 1'b0;
    end else begin
      scan_go <= scan_on && (!scan_present || stopped[scan_pol] || (!scan_wait_decision && !scan_wait_drain));
      scan_send <= scan_on && scan_present && !stopped[scan_pol] && !scan_wait_decision && !scan_wait_drain;
    end
  end

  assign scan_advance = slot == 2'd3 && scan_go;
  assign scan_dispatch = slot == 2'd3 && scan_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_on <= 1'b0;
      stopped <= 2'b11;
      d0_go <= 1'b0;
      stall_drain <= 1'b0;
    end else if (start) begin
      scan_on <= 1'b0;
      scan_e <= 4'd0;
      be_round <= 5'd0;
      stopped <= 2'b00;
      d0_go <= 1'b0;
    end else begin
      if (arrived) begin
        scan_on <= 1'b1;
        scan_e <= 4'd0;
      end else if (scan_advance) begin
        scan_e <= scan_e + 4'd1;
        if (scan_e == 4'(NLANES - 1)) begin
          scan_on <= 1'b0;
          if (be_round == LAST_ROUND)
            be_round <= 5'd0;
          else
            be_round <= be_round + 5'd1;
        end
      end

      for (int pol = 0; pol < 2; pol++)
        if (stop_now[pol])
          stopped[pol] <= 1'b1;

      d0_go <= scan_dispatch;
      if (slot == 2'd2 && scan_on)
        stall_drain <= scan_present && !stopped[scan_pol] && !scan_wait_decision && scan_wait_drain;
    end
  end

  // Gate the back end's iteration count
  logic be_iter_clk;
  gcal_clkgate u_be_iter_gate (
    .clk       (clk),
    .enable    (!rst && (start || !arrived && scan_advance && scan_e == 4'(NLANES - 1) && be_round == LAST_ROUND)),
    .test_mode (test_mode),
    .gated_clk (be_iter_clk)
  );

  always_ff @(posedge be_iter_clk) begin
    if (start)
      be_iter <= 8'd1;
    else
      be_iter <= be_iter + 8'd1;
  end

  // Gate each polarization's decision count
  for (genvar pol = 0; pol < 2; pol++) begin : g_dec_count
    logic dec_count_clk;
    gcal_clkgate u_dec_count_gate (
      .clk       (clk),
      .enable    (!rst && (start || done_now[pol])),
      .test_mode (test_mode),
      .gated_clk (dec_count_clk)
    );

    always_ff @(posedge dec_count_clk) begin
      if (start)
        dec_count[pol] <= 8'd0;
      else
        dec_count[pol] <= dec_count[pol] + 8'd1;
    end
  end

  // Gate each polarization's result
  for (genvar pol = 0; pol < 2; pol++) begin : g_iterations
    logic iterations_clk;
    gcal_clkgate u_iterations_gate (
      .clk       (clk),
      .enable    (!rst && (start || stop_now[pol])),
      .test_mode (test_mode),
      .gated_clk (iterations_clk)
    );

    always_ff @(posedge iterations_clk) begin
      if (start) begin
        iterations[pol] <= 8'd0;
        converged[pol] <= 1'b0;
      end else begin
        iterations[pol] <= dec_count[pol] + 8'd1;
        converged[pol] <= upd_converged;
      end
    end
  end

  // Gate the dispatch registers
  logic d0_clk;
  gcal_clkgate u_d0_gate (
    .clk       (clk),
    .enable    (scan_dispatch),
    .test_mode (test_mode),
    .gated_clk (d0_clk)
  );

  always_ff @(posedge d0_clk) begin
    d0_pol <= scan_pol;
    d0_lane <= scan_lane;
    d0_p <= scan_row[5:0];
    d0_cur <= start_role[scan_pol] ^ be_iter[0];
    d0_first_iter <= be_iter == 8'd1;
    d0_average <= !be_iter[0];
  end

  // Read the old gain and the model in slot 0 and issue the job in slot 2
  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      d1_valid <= d0_go;
      job_valid <= d1_valid;
    end
  end

  // Gate the read stage
  logic d1_clk;
  gcal_clkgate u_d1_gate (
    .clk       (clk),
    .enable    (d0_go),
    .test_mode (test_mode),
    .gated_clk (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_pol <= d0_pol;
    d1_p <= d0_p;
    d1_re <= hold_re[d0_lane];
    d1_im <= hold_im[d0_lane];
    d1_d <= energy[d0_pol] - {8'd0, hold_wpp[d0_lane]};
    d1_cur <= d0_cur;
    d1_first_iter <= d0_first_iter;
    d1_average <= d0_average;
  end

  // Gate the job
  logic job_clk;
  gcal_clkgate u_job_gate (
    .clk       (clk),
    .enable    (d1_valid),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_pol <= d1_pol;
    job_p <= d1_p;
    job_num_re <= d1_re;
    job_num_im <= d1_im;
    job_d <= d1_d;
    job_g_old <= d1_first_iter ? GAIN_ONE : gain_rd_data[d1_cur][47:0];
    job_m <= d1_pol ? model_rd_data[63:32] : model_rd_data[31:0];
    job_average <= d1_average;
    job_first <= d1_p == 6'd0;
    job_last <= d1_p == 6'd63;
  end

  // Keep the update unit's clock running while it holds a job, a test or a decision
  assign update_gate_en = rst | job_valid | upd_busy | upd_done;

  // Write back gains and weighted-vector words in slot 2
  assign wb_write = wb_valid && slot == 2'd2;
  assign wb_target = start_role[wb_pol] ^ wb_par[wb_pol];

  // Place the element with a constant part-select per position. A variable-offset write
  // is netlisted as a part-select with a negative base, which Verilator reads at offset 0.
  always_comb begin
    assembly_next = assembly;
    for (int element = 0; element < 8; element++) begin
      if ({wb_pol, wb_p[1:0]} == 3'(element))
        assembly_next[32 * element +: 32] = wb_w;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_par <= 2'b00;
    end else begin
      if (upd_valid)
        wb_valid <= 1'b1;
      else if (wb_write)
        wb_valid <= 1'b0;
      if (start)
        wb_par <= 2'b00;
      else if (wb_write && wb_p == 6'd63)
        wb_par[wb_pol] <= !wb_par[wb_pol];
    end
  end

  // Gate the update result
  logic wb_clk;
  gcal_clkgate u_wb_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .test_mode (test_mode),
    .gated_clk (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_pol <= upd_pol;
    wb_p <= upd_p;
    wb_g <= upd_g_new;
    wb_w <= upd_w_new;
  end

  // Gate the word assembly
  logic assembly_clk;
  gcal_clkgate u_assembly_gate (
    .clk       (clk),
    .enable    (wb_write),
    .test_mode (test_mode),
    .gated_clk (assembly_clk)
  );

  always_ff @(posedge assembly_clk)
    assembly <= assembly_next;

  assign wb_wv_en = wb_write && wb_p[1:0] == 2'd3;
  assign wb_wv_addr = {solve_half, !wb_par[wb_pol], wb_p[5:2]};
  assign wb_wv_data = assembly_next;

  // Check that a round's numerators never arrive while the previous round is still held
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n)
      assert (!(lane_out_valid != '0 && (scan_on || arrived)))
        else $error("lane results arrived before the previous round was dispatched");
  end

  // Check that a result never waits for a busy write-back register
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n)
      assert (!(upd_valid && wb_valid && !wb_write))
        else $error("update result arrived before the previous one was written");
  end

  // Share the gain SRAMs by slot: dispatch 0, write-back 2, result reads 1 and 3
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      gain_ce[s] = 1'b0;
      gain_we[s] = 1'b0;
      gain_addr[s] = res_rd_addr;
      if (d0_go && !d0_first_iter && d0_cur == 1'(s)) begin
        gain_ce[s] = 1'b1;
        gain_addr[s] = {d0_pol, d0_p};
      end else if (wb_write && wb_target == 1'(s)) begin
        gain_ce[s] = 1'b1;
        gain_we[s] = 1'b1;
        gain_addr[s] = {wb_pol, wb_p};
      end else if (res_rd_en && res_rd_sram == 1'(s)) begin
        gain_ce[s] = 1'b1;
      end
    end
  end

  // Check that the slots keep the users of each gain SRAM apart
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n) begin
      for (int s = 0; s < 2; s++)
        assert ($countones({d0_go && !d0_first_iter && d0_cur == 1'(s), wb_write && wb_target == 1'(s), res_rd_en && res_rd_sram == 1'(s)}) <= 1)
          else $error("gain SRAM %0d requested by two users in one cycle", s);
      assert (!(d0_go && model_wr_en))
        else $error("model SRAM requested by two users in one cycle");
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_gain
    gcal_sram_128x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (gain_ce[s]),
      .we        (gain_we[s]),
      .addr      (gain_addr[s]),
      .wdata     ({16'd0, wb_g}),
      .rdata     (gain_rd_data[s])
    );
  end

  // Share the model SRAM by slot: dispatch 0, load port 3
  assign model_ce = d0_go | model_wr_en;
  assign model_addr = d0_go ? {solve_half, d0_p} : model_wr_addr;

  gcal_sram_128x64 u_model (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (model_ce),
    .we        (model_wr_en),
    .addr      (model_addr),
    .wdata     (model_wr_data),
    .rdata     (model_rd_data)
  );

  // Pulse once at the start of each stall episode
  assign stall = stall_drain | (ch_state == CH_END && !end_ready);

  always_ff @(posedge clk) begin
    if (rst)
      stall_q <= 1'b0;
    else
      stall_q <= stall;
  end

  assign ev_stall = stall && !stall_q;

endmodule
