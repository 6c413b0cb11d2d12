// Antenna gain solver macro

module gcal #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic [4:0]   copy_id,

  input  logic         vis_in_valid,
  input  logic [14:0]  vis_in_chan,
  input  logic [11:0]  vis_in_word,
  input  logic [127:0] vis_in_data,
  output logic         vis_out_valid,
  output logic [14:0]  vis_out_chan,
  output logic [11:0]  vis_out_word,
  output logic [127:0] vis_out_data,

  input  logic         res_in_valid,
  input  logic [14:0]  res_in_chan,
  input  logic [6:0]   res_in_ant,
  input  logic [95:0]  res_in_data,
  output logic         res_out_valid,
  output logic [14:0]  res_out_chan,
  output logic [6:0]   res_out_ant,
  output logic [95:0]  res_out_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int NLANES = 2 * LANES;

  logic core_rst;
  logic apb_rst;

  // configuration and events
  logic        cfg_valid;
  logic        cfg_enable;
  logic [5:0]  cfg_copies;
  logic [7:0]  cfg_iter_limit;
  logic [15:0] cfg_ratio;
  logic        capture_enabled;
  logic        ev_overrun;
  logic        ev_malformed;
  logic        ev_solved;
  logic        ev_stall;
  logic        ev_limit;

  // load port
  logic         half_claim;
  logic         half_abort;
  logic         half_capture_index;
  logic         half_done;
  logic         half_done_index;
  logic [14:0]  half_done_chan;
  logic [1:0]   half_free;
  logic         vis_wr_en;
  logic [3:0]   vis_wr_sram;
  logic [7:0]   vis_wr_addr;
  logic [127:0] vis_wr_data;
  logic         ld_wv_wr_en;
  logic         ld_wv_rd_en;
  logic [5:0]   ld_wv_addr;
  logic [255:0] ld_wv_data;
  logic [255:0] wv_rd_data;
  logic         model_wr_en;
  logic [6:0]   model_wr_addr;
  logic [63:0]  model_wr_data;

  // front end
  logic [1:0]              slot;
  logic                    tok_half;
  logic [4:0]              tok_round;
  logic [5:0]              tok_q;
  logic [1:0]              tok_valid;
  logic                    tok_first_round;
  logic [NLANES-1:0]       tok_lane_valid;
  logic                    wv_rd_en;
  logic [5:0]              wv_rd_addr;

  // lanes
  logic [1:0]              lane_gate_en;
  logic [1:0]              lane_clk;
  logic [NLANES-1:0]       lane_valid;
  logic                    lane_first;
  logic                    lane_last;
  logic [NLANES-1:0]       lane_own;
  logic [NLANES-1:0][31:0] lane_v;
  logic [1:0][31:0]        lane_w;
  logic [1:0][31:0]        lane_wsq;
  logic [NLANES-1:0]       lane_out_valid;
  logic [NLANES-1:0][39:0] lane_num_re;
  logic [NLANES-1:0][39:0] lane_num_im;
  logic [NLANES-1:0][31:0] lane_wpp;
  logic [1:0][39:0]        energy;

  // update unit
  logic        update_gate_en;
  logic        update_clk;
  logic        job_valid;
  logic        job_pol;
  logic [5:0]  job_p;
  logic [39:0] job_num_re;
  logic [39:0] job_num_im;
  logic [39:0] job_d;
  logic [47:0] job_g_old;
  logic [31:0] job_m;
  logic        job_average;
  logic        job_first;
  logic        job_last;
  logic [15:0] ratio;
  logic [1:0]  abandon;
  logic        upd_valid;
  logic        upd_pol;
  logic [5:0]  upd_p;
  logic [47:0] upd_g_new;
  logic [31:0] upd_w_new;
  logic        upd_done;
  logic        upd_done_pol;
  logic        upd_converged;
  logic        upd_busy;
  logic        wb_wv_en;
  logic [5:0]  wb_wv_addr;
  logic [255:0] wb_wv_data;

  // result
  logic        end_valid;
  logic [14:0] end_chan;
  logic [7:0]  end_iter_x;
  logic [7:0]  end_iter_y;
  logic        end_conv_x;
  logic        end_conv_y;
  logic        end_sram_x;
  logic        end_sram_y;
  logic        end_ready;
  logic [3:0]  drain_flag;
  logic [6:0]  drain_ptr;
  logic        res_rd_en;
  logic        res_rd_sram;
  logic [6:0]  res_rd_addr;
  logic [1:0][63:0] gain_rd_data;

  assign scan_out = '0;

  // Synchronize the resets
  gcal_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  gcal_reset_sync u_apb_reset (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .rst   (apb_rst)
  );

  // Connect the register file
  gcal_regs u_regs (
    .apb_clk            (apb_clk),
    .apb_rst            (apb_rst),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .copy_id            (copy_id),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_copies         (cfg_copies),
    .cfg_iter_limit     (cfg_iter_limit),
    .cfg_ratio          (cfg_ratio),
    .cfg_capture_active (capture_enabled),
    .ev_overrun         (ev_overrun),
    .ev_malformed       (ev_malformed),
    .ev_solved          (ev_solved),
    .ev_stall           (ev_stall),
    .ev_limit           (ev_limit)
  );

  // Connect the load port
  gcal_load u_load (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .copy_id            (copy_id),
    .slot               (slot),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_copies         (cfg_copies),
    .capture_enabled    (capture_enabled),
    .vis_in_valid       (vis_in_valid),
    .vis_in_chan        (vis_in_chan),
    .vis_in_word        (vis_in_word),
    .vis_in_data        (vis_in_data),
    .vis_out_valid      (vis_out_valid),
    .vis_out_chan       (vis_out_chan),
    .vis_out_word       (vis_out_word),
    .vis_out_data       (vis_out_data),
    .half_free          (half_free),
    .half_claim         (half_claim),
    .half_abort         (half_abort),
    .half_capture_index (half_capture_index),
    .half_done          (half_done),
    .half_done_index    (half_done_index),
    .half_done_chan     (half_done_chan),
    .vis_wr_en          (vis_wr_en),
    .vis_wr_sram        (vis_wr_sram),
    .vis_wr_addr        (vis_wr_addr),
    .vis_wr_data        (vis_wr_data),
    .wv_wr_en           (ld_wv_wr_en),
    .wv_rd_en           (ld_wv_rd_en),
    .wv_addr            (ld_wv_addr),
    .wv_wr_data         (ld_wv_data),
    .wv_rd_data         (wv_rd_data),
    .model_wr_en        (model_wr_en),
    .model_wr_addr      (model_wr_addr),
    .model_wr_data      (model_wr_data),
    .ev_overrun         (ev_overrun),
    .ev_malformed       (ev_malformed)
  );

  // Connect the visibility buffer
  gcal_visbuf #(.LANES(LANES)) u_visbuf (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .wr_en         (vis_wr_en),
    .wr_sram       (vis_wr_sram),
    .wr_addr       (vis_wr_addr),
    .wr_data       (vis_wr_data),
    .rd_half       (tok_half),
    .rd_round      (tok_round),
    .rd_q          (tok_q),
    .rd_lane_valid (tok_lane_valid),
    .lane_v        (lane_v)
  );

  // Connect the broadcast
  gcal_bcast u_bcast (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .rst_pin_n       (core_rst_n),
    .tok_valid       (tok_valid),
    .tok_q           (tok_q),
    .tok_first_round (tok_first_round),
    .rd_en           (wv_rd_en),
    .rd_addr         (wv_rd_addr),
    .wb_wr_en        (wb_wv_en),
    .wb_addr         (wb_wv_addr),
    .wb_data         (wb_wv_data),
    .ld_wr_en        (ld_wv_wr_en),
    .ld_rd_en        (ld_wv_rd_en),
    .ld_addr         (ld_wv_addr),
    .ld_data         (ld_wv_data),
    .rd_data         (wv_rd_data),
    .lane_w          (lane_w),
    .lane_wsq        (lane_wsq),
    .energy          (energy)
  );

  // Connect the sequencer
  gcal_seq #(.LANES(LANES)) u_seq (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .rst_pin_n          (core_rst_n),
    .slot               (slot),
    .cfg_iter_limit     (cfg_iter_limit),
    .cfg_ratio          (cfg_ratio),
    .half_free          (half_free),
    .half_claim         (half_claim),
    .half_abort         (half_abort),
    .half_capture_index (half_capture_index),
    .half_done          (half_done),
    .half_done_index    (half_done_index),
    .half_done_chan     (half_done_chan),
    .model_wr_en        (model_wr_en),
    .model_wr_addr      (model_wr_addr),
    .model_wr_data      (model_wr_data),
    .tok_half           (tok_half),
    .tok_round          (tok_round),
    .tok_q              (tok_q),
    .tok_valid          (tok_valid),
    .tok_first_round    (tok_first_round),
    .tok_lane_valid     (tok_lane_valid),
    .wv_rd_en           (wv_rd_en),
    .wv_rd_addr         (wv_rd_addr),
    .lane_valid         (lane_valid),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_own           (lane_own),
    .lane_out_valid     (lane_out_valid),
    .lane_num_re        (lane_num_re),
    .lane_num_im        (lane_num_im),
    .lane_wpp           (lane_wpp),
    .energy             (energy),
    .job_valid          (job_valid),
    .job_pol            (job_pol),
    .job_p              (job_p),
    .job_num_re         (job_num_re),
    .job_num_im         (job_num_im),
    .job_d              (job_d),
    .job_g_old          (job_g_old),
    .job_m              (job_m),
    .job_average        (job_average),
    .job_first          (job_first),
    .job_last           (job_last),
    .ratio              (ratio),
    .abandon            (abandon),
    .upd_valid          (upd_valid),
    .upd_pol            (upd_pol),
    .upd_p              (upd_p),
    .upd_g_new          (upd_g_new),
    .upd_w_new          (upd_w_new),
    .upd_done           (upd_done),
    .upd_done_pol       (upd_done_pol),
    .upd_converged      (upd_converged),
    .upd_busy           (upd_busy),
    .wb_wv_en           (wb_wv_en),
    .wb_wv_addr         (wb_wv_addr),
    .wb_wv_data         (wb_wv_data),
    .end_valid          (end_valid),
    .end_chan           (end_chan),
    .end_iter_x         (end_iter_x),
    .end_iter_y         (end_iter_y),
    .end_conv_x         (end_conv_x),
    .end_conv_y         (end_conv_y),
    .end_sram_x         (end_sram_x),
    .end_sram_y         (end_sram_y),
    .end_ready          (end_ready),
    .drain_flag         (drain_flag),
    .drain_ptr          (drain_ptr),
    .res_rd_en          (res_rd_en),
    .res_rd_sram        (res_rd_sram),
    .res_rd_addr        (res_rd_addr),
    .gain_rd_data       (gain_rd_data),
    .lane_gate_en       (lane_gate_en),
    .update_gate_en     (update_gate_en),
    .ev_stall           (ev_stall)
  );

  // Gate the lanes per polarization
  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    gcal_clkgate u_gate (
      .clk       (core_clk),
      .enable    (lane_gate_en[pol]),
      .test_mode (test_mode),
      .gated_clk (lane_clk[pol])
    );

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      localparam int L = pol * LANES + j;

      gcal_lane u_lane (
        .clk         (lane_clk[pol]),
        .free_clk    (core_clk),
        .gate_enable (lane_gate_en[pol]),
        .rst         (core_rst),
        .test_mode   (test_mode),
        .in_valid    (lane_valid[L]),
        .in_first    (lane_first),
        .in_last     (lane_last),
        .in_v        (lane_v[L]),
        .in_w        (lane_w[pol]),
        .in_wsq      (lane_wsq[pol]),
        .in_own      (lane_own[L]),
        .out_valid   (lane_out_valid[L]),
        .out_num_re  (lane_num_re[L]),
        .out_num_im  (lane_num_im[L]),
        .out_wpp     (lane_wpp[L])
      );
    end
  end

  // Gate the update unit
  gcal_clkgate u_update_gate (
    .clk       (core_clk),
    .enable    (update_gate_en),
    .test_mode (test_mode),
    .gated_clk (update_clk)
  );

  gcal_update u_update (
    .clk            (update_clk),
    .free_clk       (core_clk),
    .gate_enable    (update_gate_en),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .ratio          (ratio),
    .abandon        (abandon),
    .job_valid      (job_valid),
    .job_pol        (job_pol),
    .job_ant        (job_p),
    .job_num_re     (job_num_re),
    .job_num_im     (job_num_im),
    .job_d          (job_d),
    .job_g_old      (job_g_old),
    .job_m          (job_m),
    .job_average    (job_average),
    .job_first      (job_first),
    .job_last       (job_last),
    .out_valid      (upd_valid),
    .out_pol        (upd_pol),
    .out_ant        (upd_p),
    .out_g          (upd_g_new),
    .out_w          (upd_w_new),
    .done_valid     (upd_done),
    .done_pol       (upd_done_pol),
    .done_converged (upd_converged),
    .busy           (upd_busy)
  );

  // Connect the result stream
  gcal_result u_result (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .slot          (slot),
    .res_in_valid  (res_in_valid),
    .res_in_chan   (res_in_chan),
    .res_in_ant    (res_in_ant),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_chan  (res_out_chan),
    .res_out_ant   (res_out_ant),
    .res_out_data  (res_out_data),
    .end_valid     (end_valid),
    .end_chan      (end_chan),
    .end_iter_x    (end_iter_x),
    .end_iter_y    (end_iter_y),
    .end_conv_x    (end_conv_x),
    .end_conv_y    (end_conv_y),
    .end_sram_x    (end_sram_x),
    .end_sram_y    (end_sram_y),
    .end_ready     (end_ready),
    .rd_en         (res_rd_en),
    .rd_sram       (res_rd_sram),
    .rd_addr       (res_rd_addr),
    .rd_data       (gain_rd_data),
    .drain_flag    (drain_flag),
    .drain_ptr     (drain_ptr),
    .ev_solved     (ev_solved),
    .ev_limit      (ev_limit)
  );

endmodule
