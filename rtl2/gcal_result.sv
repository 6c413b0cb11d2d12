// Result stream

module gcal_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [1:0]   slot,

  // stream in and out
  input  logic         res_in_valid,
  input  logic [14:0]  res_in_chan,
  input  logic [6:0]   res_in_ant,
  input  logic [95:0]  res_in_data,
  output logic         res_out_valid,
  output logic [14:0]  res_out_chan,
  output logic [6:0]   res_out_ant,
  output logic [95:0]  res_out_data,

  // channel hand-over
  input  logic         end_valid,
  input  logic [14:0]  end_chan,
  input  logic [7:0]   end_iter_x,
  input  logic [7:0]   end_iter_y,
  input  logic         end_conv_x,
  input  logic         end_conv_y,
  input  logic         end_sram_x,
  input  logic         end_sram_y,
  output logic         end_ready,

  // gain reads, X in slot 1 and Y in slot 3
  output logic         rd_en,
  output logic         rd_sram,
  output logic [6:0]   rd_addr,
  input  logic [1:0][63:0] rd_data,

  // drain flags, index {SRAM, polarization}
  output logic [3:0]   drain_flag,
  output logic [6:0]   drain_ptr,

  output logic         ev_solved,
  output logic         ev_limit
);

  logic         busy;
  logic [14:0]  chan;
  logic [24:0]  status;
  logic         sram_x;
  logic         sram_y;
  logic [6:0]   antenna;
  logic         reading;
  logic         read_x;
  logic         read_y;
  logic         take_x;
  logic         take_y;
  logic [47:0]  gain_x;
  logic [47:0]  gain_y;
  logic         staged;
  logic [6:0]   staged_ant;
  logic         move;
  logic         last_word;

  logic         word_valid;
  logic [6:0]   word_ant;
  logic [14:0]  word_chan;
  logic [95:0]  word_data;
  logic         word_free;
  logic         offer;
  logic         taken;

  assign end_ready = !busy;

  // Read one antenna while the staging registers are free, X in slot 1 and Y in slot 3
  assign word_free = !word_valid || taken;
  assign move = staged && word_free;
  assign last_word = busy && antenna == 7'd64 && !reading && !staged && word_free;
  assign read_x = busy && !reading && (!staged || move) && antenna < 7'd64 && slot == 2'd1;
  assign read_y = reading && slot == 2'd3;
  assign rd_en = read_x | read_y;
  assign rd_sram = read_y ? sram_y : sram_x;
  assign rd_addr = {read_y, antenna[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      take_x <= 1'b0;
      take_y <= 1'b0;
      staged <= 1'b0;
      drain_flag <= 4'd0;
      drain_ptr <= 7'd0;
      word_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      taken <= offer && !res_in_valid;
      take_x <= read_x;
      take_y <= read_y;

      if (end_valid && !busy) begin
        busy <= 1'b1;
        antenna <= 7'd0;
        drain_ptr <= 7'd0;
        drain_flag <= 4'd0;
        drain_flag[{end_sram_x, 1'b0}] <= 1'b1;
        drain_flag[{end_sram_y, 1'b1}] <= 1'b1;
      end

      if (read_x)
        reading <= 1'b1;
      if (read_y) begin
        reading <= 1'b0;
        drain_ptr <= antenna + 7'd1;
        if (antenna == 7'd63)
          drain_flag <= 4'd0;
      end

      // Stage the gain word once its Y half arrives
      if (take_y) begin
        staged <= 1'b1;
        staged_ant <= antenna;
        antenna <= antenna + 7'd1;
      end else if (move) begin
        staged <= 1'b0;
      end

      // Fill the word buffer with the staged word, then the status word
      if (move) begin
        word_valid <= 1'b1;
      end else if (last_word) begin
        word_valid <= 1'b1;
        busy <= 1'b0;
      end else if (taken) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Gate the channel
  logic channel_clk;

  gcal_clkgate u_channel_gate (
    .clk       (clk),
    .enable    (end_valid && !busy && !rst),
    .test_mode (test_mode),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    chan <= end_chan;
    status <= {end_conv_y, end_iter_y, 7'd0, end_conv_x, end_iter_x};
    sram_x <= end_sram_x;
    sram_y <= end_sram_y;
  end

  // Gate the gain halves
  logic gain_x_clk;
  logic gain_y_clk;

  gcal_clkgate u_gain_x_gate (
    .clk       (clk),
    .enable    (take_x),
    .test_mode (test_mode),
    .gated_clk (gain_x_clk)
  );

  gcal_clkgate u_gain_y_gate (
    .clk       (clk),
    .enable    (take_y),
    .test_mode (test_mode),
    .gated_clk (gain_y_clk)
  );

  always_ff @(posedge gain_x_clk) begin
    gain_x <= rd_data[sram_x][47:0];
  end

  always_ff @(posedge gain_y_clk) begin
    gain_y <= rd_data[sram_y][47:0];
  end

  // Gate the word buffer
  logic word_clk;

  gcal_clkgate u_word_gate (
    .clk       (clk),
    .enable    ((move || last_word) && !rst),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (move) begin
      word_ant <= staged_ant;
      word_chan <= chan;
      word_data <= {gain_y, gain_x};
    end else begin
      word_ant <= 7'd64;
      word_chan <= chan;
      word_data <= {71'd0, status};
    end
  end

  // Forward the upstream word, or ours in an empty cycle. Only the output register and the
  // taken flop see res_in_valid, to keep the port path short; a word offered in one cycle
  // is withdrawn in the next by that flop.
  assign offer = word_valid && !taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= res_in_valid | offer;
    end
    if (res_in_valid) begin
      res_out_chan <= res_in_chan;
      res_out_ant <= res_in_ant;
      res_out_data <= res_in_data;
    end else begin
      res_out_chan <= word_chan;
      res_out_ant <= word_ant;
      res_out_data <= word_data;
    end
  end

  assign ev_solved = taken && word_ant == 7'd64;

  // flag a status word with either polarization not converged
  assign ev_limit = ev_solved && !(word_data[8] && word_data[24]);

endmodule
