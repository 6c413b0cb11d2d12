// Visibility load port

module gcal_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [4:0]   copy_id,
  input  logic [1:0]   slot,

  // configuration
  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic [5:0]   cfg_copies,
  output logic         capture_enabled,

  // stream in and out
  input  logic         vis_in_valid,
  input  logic [14:0]  vis_in_chan,
  input  logic [11:0]  vis_in_word,
  input  logic [127:0] vis_in_data,
  output logic         vis_out_valid,
  output logic [14:0]  vis_out_chan,
  output logic [11:0]  vis_out_word,
  output logic [127:0] vis_out_data,

  // halves
  input  logic [1:0]   half_free,
  output logic         half_claim,
  output logic         half_abort,
  output logic         half_capture_index,
  output logic         half_done,
  output logic         half_done_index,
  output logic [14:0]  half_done_chan,

  // visibility SRAM writes
  output logic         vis_wr_en,
  output logic [3:0]   vis_wr_sram,
  output logic [7:0]   vis_wr_addr,
  output logic [127:0] vis_wr_data,

  // weighted-vector SRAM, odd slots
  output logic         wv_wr_en,
  output logic         wv_rd_en,
  output logic [5:0]   wv_addr,
  output logic [255:0] wv_wr_data,
  input  logic [255:0] wv_rd_data,

  // model SRAM, slot 3
  output logic         model_wr_en,
  output logic [6:0]   model_wr_addr,
  output logic [63:0]  model_wr_data,

  // events
  output logic         ev_overrun,
  output logic         ev_malformed
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PEND = 2'd1;
  localparam logic [1:0] CAPT = 2'd2;

  logic         gated_clk;
  logic         gate_enable;

  logic         fwd_valid;
  logic [14:0]  fwd_chan;
  logic [11:0]  fwd_word;
  logic [127:0] fwd_data;

  logic [1:0]   state;
  logic         enable_taken;
  logic [5:0]   copies_taken;
  logic         cfg_seen;

  logic [31:0][4:0] mid_table;
  logic [31:0][4:0] high_table;
  logic [93:0]  hit;
  logic [4:0]   power;
  logic [4:0]   mid_step;
  logic [4:0]   high_step;
  logic [4:0]   mid_running;
  logic [4:0]   high_running;
  logic [5:0]   table_copies;
  logic         table_busy;
  logic [6:0]   table_step;
  logic [4:0]   table_count;
  logic         tables_ready;
  logic         copies_change;

  logic [6:0]   folded_d;
  logic [6:0]   folded;
  logic         owned_d;
  logic         owned;

  logic         l1_valid;
  logic [14:0]  l1_chan;
  logic [11:0]  l1_word;
  logic [127:0] l1_data;

  logic [14:0]  pend_chan;
  logic         pend_free;
  logic         pend_half;
  logic [14:0]  cap_chan;
  logic [11:0]  cap_expect;
  logic         cap_half;

  logic [1:0]   resolved;
  logic         claim;
  logic [11:0]  expect_now;
  logic         half_now;
  logic [14:0]  chan_now;
  logic         overrun;
  logic         match;
  logic         accept;
  logic         malformed;
  logic         start;
  logic [1:0]   free_now;

  logic [127:0] x_word;
  logic [127:0] l2_data;
  logic         pair_now;
  logic         pair_pend;
  logic [3:0]   pair_index;
  logic         pair_half;

  logic [10:0]  vis_index;
  logic [127:0] zeroed;

  logic         fill_start;
  logic         fill_stop;
  logic         fill_next_half;
  logic         fill_active;
  logic         fill_half;
  logic [6:0]   fill_index;
  logic         fill_read;
  logic [1:0]   fill_element;
  logic [5:0]   fill_antenna;
  logic         fin_pend;
  logic         fin_half;
  logic [14:0]  fin_chan;

  // Register the stream for the next copy
  always_ff @(posedge clk) begin
    if (rst)
      fwd_valid <= 1'b0;
    else
      fwd_valid <= vis_in_valid;
    fwd_chan <= vis_in_chan;
    fwd_word <= vis_in_word;
    fwd_data <= vis_in_data;
  end

  assign vis_out_valid = fwd_valid;
  assign vis_out_chan = fwd_chan;
  assign vis_out_word = fwd_word;
  assign vis_out_data = fwd_data;

  // Gate the capture datapath
  assign gate_enable = rst | fwd_valid | l1_valid | pair_pend | vis_wr_en | fill_start | fill_stop | fill_active
                     | fill_read | model_wr_en;

  gcal_clkgate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Take ENABLE and COPIES between channels: in each cycle without a capture or a pending word 0, and in the
  // cycle in which a word 0 reaches the check stage, so that a word 0 is decided with the set of that cycle
  // even where it abandons a capture.
  logic take_set;

  assign take_set = (state == IDLE || start) && cfg_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_taken <= 1'b0;
      copies_taken <= 6'd16;
      cfg_seen <= 1'b0;
    end else if (take_set) begin
      enable_taken <= cfg_enable;
      copies_taken <= cfg_copies;
      cfg_seen <= 1'b1;
    end
  end

  assign copies_change = take_set && cfg_copies != copies_taken;

  // Report capture only once the ownership tables match the taken COPIES, so that software which starts the
  // stream when STATUS.CAPTURE reads 1 never meets the rebuild window. The flop keeps the synchronizer's
  // input free of glitches.
  always_ff @(posedge clk) begin
    if (rst)
      capture_enabled <= 1'b0;
    else
      capture_enabled <= enable_taken & tables_ready;
  end

  // Build the ownership tables after every change of COPIES, in 96 cycles: mid_table[v] =
  // 32v mod C, high_table[v] = 1024v mod C and hit[x] = (x mod C == copy_id) for x up to
  // 93. A change during a build abandons it and starts again one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_copies <= 6'd0;
      table_busy <= 1'b0;
    end else if (table_copies != copies_taken) begin
      table_copies <= copies_taken;
      table_busy <= 1'b0;
    end else if (table_busy) begin
      if (table_step == 7'd95)
        table_busy <= 1'b0;
    end else if (!tables_ready) begin
      table_busy <= 1'b1;
    end
  end

  // Gate the build count
  logic build_clk;

  gcal_clkgate u_build_gate (
    .clk       (clk),
    .enable    (rst || table_copies != copies_taken || table_busy),
    .test_mode (test_mode),
    .gated_clk (build_clk)
  );

  always_ff @(posedge build_clk) begin
    if (rst || table_copies != copies_taken) begin
      table_step <= 7'd0;
      table_count <= 5'd0;
    end else begin
      table_step <= table_step + 7'd1;
      if (table_count + 5'd1 == table_copies[4:0] || table_copies == 6'd1)
        table_count <= 5'd0;
      else
        table_count <= table_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || copies_change || table_copies != copies_taken)
      tables_ready <= 1'b0;
    else if (table_busy && table_step == 7'd95)
      tables_ready <= 1'b1;
  end

  // Double a power of two to 32 mod C and 1024 mod C, then shift the multiples and the
  // hits into their tables, lowest entry last
  always_ff @(posedge clk) begin
    if (!table_busy) begin
      power <= (table_copies == 6'd1) ? 5'd0 : 5'd1;
      mid_running <= 5'd0;
      high_running <= 5'd0;
    end else begin
      if (table_step < 7'd10)
        power <= double_mod(power, table_copies);
      if (table_step == 7'd4)
        mid_step <= double_mod(power, table_copies);
      if (table_step == 7'd9)
        high_step <= double_mod(power, table_copies);
      if (table_step >= 7'd16 && table_step < 7'd48) begin
        mid_running <= add_mod(mid_running, mid_step, table_copies);
        high_running <= add_mod(high_running, high_step, table_copies);
      end
    end
  end

  // Gate the hits
  logic hit_clk;

  gcal_clkgate u_hit_gate (
    .clk       (clk),
    .enable    (table_busy && table_step < 7'd94),
    .test_mode (test_mode),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit <= {table_count == copy_id, hit[93:1]};
  end

  // Gate the tables
  logic table_clk;

  gcal_clkgate u_table_gate (
    .clk       (clk),
    .enable    (table_busy && table_step >= 7'd16 && table_step < 7'd48),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    mid_table <= {mid_running, mid_table[31:1]};
    high_table <= {high_running, high_table[31:1]};
  end

  // Fold the channel number into a value below 94 with the same residue, one stage after
  // the forward register
  assign folded_d = {2'd0, fwd_chan[4:0]} + {2'd0, mid_table[fwd_chan[9:5]]} + {2'd0, high_table[fwd_chan[14:10]]};

  always_ff @(posedge clk) begin
    folded <= folded_d;
  end

  // Look up ownership one stage later. ENABLE is checked when the word is resolved, with the set taken as the
  // word reached the check stage; a change of COPIES taken then clears tables_ready before the resolution.
  assign owned_d = tables_ready && folded < 7'd94 && hit[folded];

  always_ff @(posedge clk) begin
    if (rst)
      owned <= 1'b0;
    else
      owned <= owned_d;
  end

  // Stage the word for capture
  always_ff @(posedge clk) begin
    if (rst)
      l1_valid <= 1'b0;
    else
      l1_valid <= fwd_valid;
    l1_chan <= fwd_chan;
    l1_word <= fwd_word;
  end

  // Gate the staged word
  logic stage_clk;

  // The gates of the capture datapath take the port's clock with the capture gate's enable ANDed in,
  // so that they stand one gate deep in the clock tree.
  gcal_clkgate u_stage_gate (
    .clk       (clk),
    .enable    (gate_enable & fwd_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    l1_data <= fwd_data;
  end

  // Resolve a pending word 0 with its ownership, then check the word in this stage
  always_comb begin
    resolved = state;
    claim = 1'b0;
    overrun = 1'b0;
    if (state == PEND) begin
      if (!(owned && cfg_seen && enable_taken && tables_ready)) begin
        resolved = IDLE;
      end else if (!pend_free) begin
        resolved = IDLE;
        overrun = 1'b1;
      end else begin
        resolved = CAPT;
        claim = 1'b1;
      end
    end

    expect_now = claim ? 12'd1 : cap_expect;
    half_now = claim ? pend_half : cap_half;
    chan_now = claim ? pend_chan : cap_chan;
    if (claim)
      match = l1_chan == pend_chan && l1_word == 12'd1;
    else
      match = resolved == CAPT && l1_chan == cap_chan && l1_word == cap_expect;
    accept = l1_valid && match;
    malformed = l1_valid && (resolved == CAPT) && !match;
    start = l1_valid && !accept && (l1_word == 12'd0);
  end

  // Count a just-abandoned half as free for the word that abandoned it
  always_comb begin
    free_now = half_free;
    if (malformed)
      free_now[half_now] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      if (start)
        state <= PEND;
      else if (malformed)
        state <= IDLE;
      else if (accept && expect_now == 12'd2079)
        state <= IDLE;
      else
        state <= resolved;
    end
  end

  // Gate the expected word number
  logic expect_clk;

  gcal_clkgate u_expect_gate (
    .clk       (clk),
    .enable    (rst | claim | accept),
    .test_mode (test_mode),
    .gated_clk (expect_clk)
  );

  always_ff @(posedge expect_clk) begin
    if (rst)
      cap_expect <= 12'd0;
    else if (accept)
      cap_expect <= claim ? 12'd2 : cap_expect + 12'd1;
    else
      cap_expect <= 12'd1;
  end

  // Mask the enables of the captured and pending channels with rst, because these registers hold through a
  // reset.
  logic capture_clk;

  gcal_clkgate u_capture_gate (
    .clk       (clk),
    .enable    (claim && !rst),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_chan <= pend_chan;
    cap_half <= pend_half;
  end

  // Gate the pending channel
  logic pending_clk;

  gcal_clkgate u_pending_gate (
    .clk       (clk),
    .enable    (start && !rst),
    .test_mode (test_mode),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pend_chan <= l1_chan;
    pend_free <= |free_now;
    pend_half <= !free_now[0];
  end

  assign half_claim = claim;
  assign half_abort = malformed;
  assign ev_overrun = overrun;
  assign ev_malformed = malformed;

  // Pair the model words. The X word waits in x_word and the Y word completes a 256-bit
  // word, written at once in an odd slot or from l2_data one cycle later.
  assign vis_index = expect_now[10:0] - 11'd32;

  // Zero the diagonal element with a constant part-select per position, as in the sequencer's
  // word assembly, because a variable-offset write is netlisted with a negative base.
  always_comb begin
    zeroed = l1_data;
    for (int element = 0; element < 4; element++) begin
      if (vis_index[3:0] == vis_index[9:6] && vis_index[5:4] == 2'(element))
        zeroed[32 * element +: 32] = 32'd0;
    end
  end

  assign pair_now = accept && expect_now < 12'd32 && expect_now[0] && slot[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pair_pend <= 1'b0;
      vis_wr_en <= 1'b0;
    end else begin
      pair_pend <= accept && expect_now < 12'd32 && expect_now[0] && !slot[0];
      vis_wr_en <= accept && expect_now >= 12'd32;
    end
  end

  // Gate the X word
  logic x_word_clk;

  gcal_clkgate u_x_word_gate (
    .clk       (clk),
    .enable    (gate_enable & (start | (accept && expect_now < 12'd32 && !expect_now[0]))),
    .test_mode (test_mode),
    .gated_clk (x_word_clk)
  );

  always_ff @(posedge x_word_clk) begin
    x_word <= l1_data;
  end

  // Gate the write stage
  logic write_clk;

  gcal_clkgate u_write_gate (
    .clk       (clk),
    .enable    (gate_enable & accept),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    l2_data <= (expect_now >= 12'd32) ? zeroed : l1_data;
    pair_index <= expect_now[4:1];
    pair_half <= half_now;
    vis_wr_sram <= {half_now, vis_index[10], vis_index[5:4]};
    vis_wr_addr <= {vis_index[9:6], vis_index[3:0]};
  end

  assign vis_wr_data = l2_data;

  // Copy the model from the weighted-vector SRAM into the model SRAM. The copy starts and
  // stops one cycle after the capture decision, from registered copies of it.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill_start <= 1'b0;
      fill_stop <= 1'b0;
    end else begin
      fill_start <= accept && expect_now == 12'd32;
      fill_stop <= malformed;
    end
    if (accept)
      fill_next_half <= half_now;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill_active <= 1'b0;
      fill_index <= 7'd0;
      fill_read <= 1'b0;
      model_wr_en <= 1'b0;
    end else begin
      fill_read <= wv_rd_en;
      model_wr_en <= fill_read;
      if (fill_stop) begin
        fill_active <= 1'b0;
      end else if (fill_start) begin
        fill_active <= 1'b1;
        fill_half <= fill_next_half;
        fill_index <= 7'd0;
      end else if (wv_rd_en) begin
        fill_index <= fill_index + 7'd1;
        if (fill_index == 7'd63)
          fill_active <= 1'b0;
      end
    end
  end

  // Gate the fill position
  logic fill_clk;

  gcal_clkgate u_fill_gate (
    .clk       (clk),
    .enable    (gate_enable & wv_rd_en),
    .test_mode (test_mode),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_element <= fill_index[1:0];
    fill_antenna <= fill_index[5:0];
  end

  // Gate the model word
  logic model_clk;

  gcal_clkgate u_model_gate (
    .clk       (clk),
    .enable    (gate_enable & fill_read),
    .test_mode (test_mode),
    .gated_clk (model_clk)
  );

  always_ff @(posedge model_clk) begin
    model_wr_data <= {wv_rd_data[128 + 32 * fill_element +: 32], wv_rd_data[32 * fill_element +: 32]};
    model_wr_addr <= {fill_half, fill_antenna};
  end

  // Read for the copy only in the visibility part of a capture, where no model word can
  // claim the slot
  assign wv_rd_en = fill_active && state == CAPT && cap_expect >= 12'd32 && !pair_pend && slot == 2'd1;
  assign wv_wr_en = pair_now || pair_pend;

  always_comb begin
    if (wv_rd_en)
      wv_addr = {fill_half, 1'b0, fill_index[5:2]};
    else if (pair_pend)
      wv_addr = {pair_half, 1'b0, pair_index};
    else
      wv_addr = {half_now, 1'b0, expect_now[4:1]};
    wv_wr_data = pair_pend ? {l2_data, x_word} : {l1_data, x_word};
  end

  // Hand a complete channel to the sequencer after its last write and the model copy
  always_ff @(posedge clk) begin
    if (rst) begin
      fin_pend <= 1'b0;
    end else if (accept && expect_now == 12'd2079) begin
      fin_pend <= 1'b1;
    end else if (half_done) begin
      fin_pend <= 1'b0;
    end
  end

  // Gate the finished channel
  logic finish_clk;

  gcal_clkgate u_finish_gate (
    .clk       (clk),
    .enable    (accept && expect_now == 12'd2079 && !rst),
    .test_mode (test_mode),
    .gated_clk (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    fin_half <= half_now;
    fin_chan <= chan_now;
  end

  assign half_done = fin_pend && !vis_wr_en && !fill_start && !fill_active && !fill_read && !model_wr_en;
  assign half_capture_index = half_now;
  assign half_done_index = fin_half;
  assign half_done_chan = fin_chan;

  function automatic logic [4:0] double_mod(input logic [4:0] value, input logic [5:0] modulus);
    logic [5:0] twice;
    twice = {value, 1'b0};
    return (twice >= modulus) ? 5'(twice - modulus) : twice[4:0];
  endfunction

  function automatic logic [4:0] add_mod(input logic [4:0] a, input logic [4:0] b, input logic [5:0] modulus);
    logic [5:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= modulus) ? 5'(sum - modulus) : sum[4:0];
  endfunction

endmodule
