// Weighted-vector broadcast

module gcal_bcast (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  // The checks also wait for the reset pin, because rst is not yet defined
  // in the cycles before the first reset reaches the synchronizer.
  input  logic         rst_pin_n,

  // front-end token
  input  logic [1:0]   tok_valid,
  input  logic [5:0]   tok_q,
  input  logic         tok_first_round,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,

  // sequencer write-back, slot 2
  input  logic         wb_wr_en,
  input  logic [5:0]   wb_addr,
  input  logic [255:0] wb_data,

  // load port, odd slots
  input  logic         ld_wr_en,
  input  logic         ld_rd_en,
  input  logic [5:0]   ld_addr,
  input  logic [255:0] ld_data,
  output logic [255:0] rd_data,

  // lanes of each polarization
  output logic [1:0][31:0] lane_w,
  output logic [1:0][31:0] lane_wsq,

  // vector energy of the current iteration
  output logic [1:0][39:0] energy
);

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;

  logic         read_s1;
  logic [1:0]   valid_s1;
  logic [1:0]   valid_s2;
  logic [1:0]   valid_s3;
  logic [1:0]   valid_s4;
  logic [5:0]   q_s1;
  logic [5:0]   q_s2;
  logic [5:0]   q_s3;
  logic         first_s4;
  logic         last_s4;
  logic [3:0]   first_round;

  logic [255:0] word;
  logic         word_clk;
  logic [1:0][31:0] w_s2;
  logic [1:0][31:0] w_s3;
  logic [1:0][31:0] w_s4;
  logic [1:0][31:0] re_sum;
  logic [1:0][31:0] re_carry;
  logic [1:0][31:0] im_sum;
  logic [1:0][31:0] im_carry;
  logic [1:0][31:0] re_sum_s3;
  logic [1:0][31:0] re_carry_s3;
  logic [1:0][31:0] im_sum_s3;
  logic [1:0][31:0] im_carry_s3;
  logic [1:0][31:0] wsq;
  logic [1:0][31:0] wsq_s4;
  logic [1:0][39:0] accumulator;

  // Share the SRAM by slot: broadcast reads in slot 0, write-back in slot 2, load port in 1 and 3
  always_comb begin
    sram_ce = rd_en | wb_wr_en | ld_wr_en | ld_rd_en;
    sram_we = wb_wr_en | ld_wr_en;
    if (rd_en)
      sram_addr = rd_addr;
    else if (wb_wr_en)
      sram_addr = wb_addr;
    else
      sram_addr = ld_addr;
    sram_wdata = wb_wr_en ? wb_data : ld_data;
  end

  // Check that the slots keep the users apart
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n)
      assert ($countones({rd_en, wb_wr_en, ld_wr_en, ld_rd_en}) <= 1)
        else $error("weighted-vector SRAM requested by two users in one cycle");
  end

  gcal_sram_64x256 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (rd_data)
  );

  // Delay the token to the SRAM output and on to the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      read_s1 <= 1'b0;
      valid_s1 <= 2'b00;
      valid_s2 <= 2'b00;
      valid_s3 <= 2'b00;
      valid_s4 <= 2'b00;
    end else begin
      read_s1 <= rd_en;
      valid_s1 <= tok_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
    end
    q_s1 <= tok_q;
    q_s2 <= q_s1;
    q_s3 <= q_s2;
    first_round <= {first_round[2:0], tok_first_round};
  end

  // Hold the 256-bit word for its four elements
  gcal_clkgate u_word_gate (
    .clk       (clk),
    .enable    (read_s1),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rd_data;
  end

  // Select each token's element as its word arrives: element 0 straight from the SRAM
  // output in the read cycle, the others from the word register
  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      if (read_s1)
        w_s2[pol] <= rd_data[128 * pol +: 32];
      else
        w_s2[pol] <= word[128 * pol + 32 * q_s1[1:0] +: 32];
    end
  end

  // Square both parts in carry-save form, then add the four rows into |w|^2
  for (genvar pol = 0; pol < 2; pol++) begin : g_square
    logic [31:0] rows [4];
    logic [31:0] tree_sum;
    logic [31:0] tree_carry;

    gcal_booth_mul #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) u_square_re (
      .a         (w_s2[pol][15:0]),
      .b         (w_s2[pol][15:0]),
      .sum_row   (re_sum[pol]),
      .carry_row (re_carry[pol])
    );

    gcal_booth_mul #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) u_square_im (
      .a         (w_s2[pol][31:16]),
      .b         (w_s2[pol][31:16]),
      .sum_row   (im_sum[pol]),
      .carry_row (im_carry[pol])
    );

    always_ff @(posedge clk) begin
      w_s3[pol] <= w_s2[pol];
      re_sum_s3[pol] <= re_sum[pol];
      re_carry_s3[pol] <= re_carry[pol];
      im_sum_s3[pol] <= im_sum[pol];
      im_carry_s3[pol] <= im_carry[pol];
    end

    assign rows[0] = re_sum_s3[pol];
    assign rows[1] = re_carry_s3[pol];
    assign rows[2] = im_sum_s3[pol];
    assign rows[3] = im_carry_s3[pol];

    gcal_csa_tree #(.WIDTH(32), .ROWS(4)) u_tree (
      .rows      (rows),
      .sum_row   (tree_sum),
      .carry_row (tree_carry)
    );

    gcal_prefix_add #(.WIDTH(32)) u_add (
      .a    (tree_sum),
      .b    (tree_carry),
      .cin  (1'b0),
      .sum  (wsq[pol]),
      .cout ()
    );

    always_ff @(posedge clk) begin
      w_s4[pol] <= w_s3[pol];
      wsq_s4[pol] <= wsq[pol];
    end
  end

  assign lane_w = w_s4;
  assign lane_wsq = wsq_s4;

  // Accumulate E in the first round of every iteration. The hold register changes only
  // at the end of that round, after the last jobs of the previous iteration have taken it.
  always_ff @(posedge clk) begin
    first_s4 <= q_s3 == 6'd0;
    last_s4 <= q_s3 == 6'd63;
  end

  for (genvar pol = 0; pol < 2; pol++) begin : g_energy
    logic [39:0] total;
    logic accumulator_clk;
    logic energy_clk;

    gcal_prefix_add #(.WIDTH(40)) u_add (
      .a    (accumulator[pol] & {40{!first_s4}}),
      .b    ({8'd0, wsq_s4[pol]}),
      .cin  (1'b0),
      .sum  (total),
      .cout ()
    );

    // Gate the accumulator
    gcal_clkgate u_accumulator_gate (
      .clk       (clk),
      .enable    (rst | valid_s4[pol] & first_round[3]),
      .test_mode (test_mode),
      .gated_clk (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (rst)
        accumulator[pol] <= 40'd0;
      else
        accumulator[pol] <= total;
    end

    // Gate the energy register
    gcal_clkgate u_energy_gate (
      .clk       (clk),
      .enable    (rst | valid_s4[pol] & first_round[3] & last_s4),
      .test_mode (test_mode),
      .gated_clk (energy_clk)
    );

    always_ff @(posedge energy_clk) begin
      if (rst)
        energy[pol] <= 40'd0;
      else
        energy[pol] <= total;
    end
  end

endmodule
