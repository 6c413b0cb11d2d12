// Visibility buffer

module gcal_visbuf #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          test_mode,

  // load port writes
  input  logic                          wr_en,
  input  logic [3:0]                    wr_sram,
  input  logic [7:0]                    wr_addr,
  input  logic [127:0]                  wr_data,

  // front-end token
  input  logic                          rd_half,
  input  logic [4:0]                    rd_round,
  input  logic [5:0]                    rd_q,
  input  logic [2*LANES-1:0]            rd_lane_valid,

  // one visibility per lane, lane index pol * LANES + j
  output logic [2*LANES-1:0][31:0]      lane_v
);

  localparam int NLANES = 2 * LANES;

  logic [15:0]              sram_ce;
  logic [15:0]              sram_we;
  logic [15:0][7:0]         sram_addr;
  logic [15:0][127:0]       sram_rdata;

  logic [NLANES-1:0]        lane_read;
  logic [NLANES-1:0][1:0]   lane_bank;
  logic [NLANES-1:0][7:0]   lane_addr;

  logic [NLANES-1:0]        read_s1;
  logic [NLANES-1:0][1:0]   bank_s1;
  logic                     half_s1;
  logic [1:0]               element_s1;
  logic [1:0]               element_s2;
  logic [1:0]               element_s3;

  logic [NLANES-1:0][127:0] word;
  logic [NLANES-1:0][31:0]  transfer;
  logic [NLANES-1:0][31:0]  lane_reg;

  // Address each lane's row. A lane j >= 4 shares a bank with lane j - 4 and reads one
  // cycle later, in the token with q mod 4 = 1.
  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      for (int j = 0; j < LANES; j++) begin
        logic [5:0] row;
        row = 6'(LANES * int'(rd_round) + j);
        lane_read[pol * LANES + j] = rd_lane_valid[pol * LANES + j] && rd_q[1:0] == 2'(j / 4);
        lane_bank[pol * LANES + j] = row[1:0];
        lane_addr[pol * LANES + j] = {row[5:2], rd_q[5:2]};
      end
    end
  end

  // Drive each SRAM from the load port or from the one lane that reads it
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      sram_ce[s] = wr_en && wr_sram == 4'(s);
      sram_we[s] = wr_en && wr_sram == 4'(s);
      sram_addr[s] = wr_addr;
      for (int pol = 0; pol < 2; pol++) begin
        for (int j = 0; j < LANES; j++) begin
          if (lane_read[pol * LANES + j] && {rd_half, 1'(pol), lane_bank[pol * LANES + j]} == 4'(s)) begin
            sram_ce[s] = 1'b1;
            sram_addr[s] = lane_addr[pol * LANES + j];
          end
        end
      end
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_sram
    gcal_sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (sram_ce[s]),
      .we        (sram_we[s]),
      .addr      (sram_addr[s]),
      .wdata     (wr_data),
      .rdata     (sram_rdata[s])
    );
  end

  // Delay the read control to the SRAM output
  always_ff @(posedge clk) begin
    read_s1 <= lane_read;
    bank_s1 <= lane_bank;
    half_s1 <= rd_half;
    element_s1 <= rd_q[1:0];
    element_s2 <= element_s1;
    element_s3 <= element_s2;
  end

  // Load the word register at the pin channel by the lane's own read only
  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      localparam int L = pol * LANES + j;

      // Gate the word register
      logic word_clk;

      gcal_clkgate u_word_gate (
        .clk       (clk),
        .enable    (read_s1[L]),
        .test_mode (test_mode),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word[L] <= sram_rdata[{half_s1, 1'(pol), bank_s1[L]}];
      end

      // Select one visibility and move it to the lane. A late lane takes element 0
      // straight from its word register one cycle after the others.
      always_ff @(posedge clk) begin
        transfer[L] <= word[L][32 * element_s2 +: 32];
        if (j >= 4 && element_s3 == 2'd0)
          lane_reg[L] <= word[L][31:0];
        else
          lane_reg[L] <= transfer[L];
      end
    end
  end

  assign lane_v = lane_reg;

endmodule
