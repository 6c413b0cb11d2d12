// Gain update unit

module gcal_update (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        gate_enable,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [15:0] ratio,
  input  logic [1:0]  abandon,
  input  logic        job_valid,
  input  logic        job_pol,
  input  logic [5:0]  job_ant,
  input  logic [39:0] job_num_re,
  input  logic [39:0] job_num_im,
  input  logic [39:0] job_d,
  input  logic [47:0] job_g_old,
  input  logic [31:0] job_m,
  input  logic        job_average,
  input  logic        job_first,
  input  logic        job_last,
  output logic        out_valid,
  output logic        out_pol,
  output logic [5:0]  out_ant,
  output logic [47:0] out_g,
  output logic [31:0] out_w,
  output logic        done_valid,
  output logic        done_pol,
  output logic        done_converged,
  output logic        busy
);

  // Jobs wait for their reciprocal in a queue of seven entries; the
  // reciprocal takes 28 cycles and jobs are at least four cycles apart.
  localparam int QUEUE = 7;

  typedef struct packed {
    logic [39:0] num_re;
    logic [39:0] num_im;
    logic [47:0] g_old;
    logic [31:0] m;
    logic [5:0]  ant;
    logic        pol;
    logic        average;
    logic        first;
    logic        last;
  } job_t;

  // reciprocal of the denominator
  logic        recip_valid;
  logic [24:0] recip_r;
  logic [5:0]  recip_shift;
  // a zero denominator arrives as r = 0, so the flag is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic        recip_zero;
  /* verilator lint_on UNUSEDSIGNAL */

  gcal_recip recip (
    .clk(clk),
    .free_clk(free_clk),
    .gate_enable(gate_enable),
    .rst(rst),
    .test_mode(test_mode),
    .in_valid(job_valid),
    .in_d(job_d),
    .out_valid(recip_valid),
    .out_r(recip_r),
    .out_shift(recip_shift),
    .out_zero(recip_zero)
  );

  // job queue
  job_t [QUEUE-1:0] queue;
  logic [QUEUE-1:0] queue_full;
  logic [QUEUE-1:0] queue_alive;
  logic [QUEUE-1:0] queue_pol;
  logic [2:0]       write_index;
  logic [2:0]       read_index;

  // gate each queue entry on its write
  for (genvar entry = 0; entry < QUEUE; entry++) begin : queue_entry
    logic queue_entry_clk;

  // The unit's own gates take the free clock with the unit's enable ANDed in, so that they stand one
  // gate deep in the clock tree rather than behind the update gate.
    gcal_clkgate u_queue_entry_gate (
      .clk       (free_clk),
      .enable    (gate_enable & (job_valid & (write_index == 3'(entry)))),
      .test_mode (test_mode),
      .gated_clk (queue_entry_clk)
    );

    always_ff @(posedge queue_entry_clk) begin
      queue[entry] <= '{
        num_re: job_num_re,
        num_im: job_num_im,
        g_old: job_g_old,
        m: job_m,
        ant: job_ant,
        pol: job_pol,
        average: job_average,
        first: job_first,
        last: job_last
      };
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      queue_full <= '0;
      queue_alive <= '0;
      queue_pol <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (queue_pol[entry] ? abandon[1] : abandon[0]) queue_alive[entry] <= 1'b0;
      end
      if (recip_valid) begin
        queue_full[read_index] <= 1'b0;
        read_index <= (read_index == 3'(QUEUE - 1)) ? '0 : read_index + 3'd1;
      end
      if (job_valid) begin
        queue_full[write_index] <= 1'b1;
        queue_alive[write_index] <= ~abandon[job_pol];
        queue_pol[write_index] <= job_pol;
        write_index <= (write_index == 3'(QUEUE - 1)) ? '0 : write_index + 3'd1;
      end
    end
  end

  // phase of the job behind the reciprocal, one bit a cycle
  logic [13:1] phase;

  always_ff @(posedge clk) begin
    if (rst) phase <= '0;
    else phase <= {phase[12:1], recip_valid};
  end

  // context for phases 1 to 4
  logic        context1_alive;
  logic [39:0] context1_num_im;
  logic [47:0] context1_g_old;
  logic [31:0] context1_m;
  logic [5:0]  context1_ant;
  logic        context1_pol;
  logic        context1_average;
  logic        context1_first;
  logic        context1_last;
  logic [5:0]  context1_shift;
  logic [24:0] context1_r;
  logic [39:0] operand;

  always_ff @(posedge clk) begin
    if (rst) context1_alive <= 1'b0;
    else if (recip_valid) context1_alive <= queue_alive[read_index] & ~abandon[queue[read_index].pol];
    else if (abandon[context1_pol]) context1_alive <= 1'b0;
  end

  // gate the first context
  logic context1_clk;

  gcal_clkgate u_context1_gate (
    .clk       (free_clk),
    .enable    (gate_enable & recip_valid),
    .test_mode (test_mode),
    .gated_clk (context1_clk)
  );

  always_ff @(posedge context1_clk) begin
    context1_num_im <= queue[read_index].num_im;
    context1_g_old <= queue[read_index].g_old;
    context1_m <= queue[read_index].m;
    context1_ant <= queue[read_index].ant;
    context1_pol <= queue[read_index].pol;
    context1_average <= queue[read_index].average;
    context1_first <= queue[read_index].first;
    context1_last <= queue[read_index].last;
    context1_shift <= recip_shift;
    context1_r <= recip_r;
  end

  // gate the multiplier operand
  logic operand_clk;

  gcal_clkgate u_operand_gate (
    .clk       (free_clk),
    .enable    (gate_enable & (recip_valid | phase[1])),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (recip_valid) operand <= queue[read_index].num_re;
    else operand <= context1_num_im;
  end

  // numerator times reciprocal, split at bit 13 of r
  logic [64:0] low_sum;
  logic [64:0] low_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] high_sum;
  logic [64:0] high_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  gcal_booth_mul #(.A_WIDTH(40), .B_WIDTH(14), .WIDTH(65), .SHIFT(0)) gain_low (
    .a(operand), .b({1'b0, context1_r[12:0]}), .sum_row(low_sum), .carry_row(low_carry)
  );
  gcal_booth_mul #(.A_WIDTH(40), .B_WIDTH(13), .WIDTH(65), .SHIFT(13)) gain_high (
    .a(operand), .b({1'b0, context1_r[24:13]}), .sum_row(high_sum), .carry_row(high_carry)
  );

  logic [64:0] low_sum_q;
  logic [64:0] low_carry_q;
  logic [64:13] high_sum_q;
  logic [64:13] high_carry_q;

  always_ff @(posedge clk) begin
    low_sum_q <= low_sum;
    low_carry_q <= low_carry;
    high_sum_q <= high_sum[64:13];
    high_carry_q <= high_carry[64:13];
  end

  // sum the four rows
  logic [64:0] gain_rows [4];
  logic [64:0] gain_sum_row;
  logic [64:0] gain_carry_row;
  logic [64:0] product;

  assign gain_rows[0] = low_sum_q;
  assign gain_rows[1] = low_carry_q;
  assign gain_rows[2] = {high_sum_q, 13'b0};
  assign gain_rows[3] = {high_carry_q, 13'b0};

  gcal_csa_tree #(.WIDTH(65), .ROWS(4)) gain_tree (
    .rows(gain_rows), .sum_row(gain_sum_row), .carry_row(gain_carry_row)
  );
  gcal_prefix_add #(.WIDTH(65)) gain_add (
    .a(gain_sum_row), .b(gain_carry_row), .cin(1'b0), .sum(product), .cout()
  );

  logic [64:0] product_q;

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // shift right by n + 9, keep guard, sticky and range flags
  logic [5:0]  right_shift;
  logic [54:0] shifted;
  logic [64:0] below_mask;
  logic        guard;
  logic        sticky;
  logic        above_zero;
  logic        above_ones;

  assign right_shift = context1_shift - 6'd10;
  assign shifted = 55'($signed(product_q[64:10]) >>> right_shift);
  assign below_mask = ~({65{1'b1}} << (context1_shift - 6'd1));
  assign guard = |(product_q & (65'd1 << (context1_shift - 6'd1)));
  assign sticky = |(product_q & below_mask);
  assign above_zero = (shifted[54:24] == '0);
  assign above_ones = (shifted[54:24] == '1);

  logic [24:0] quotient_q;
  logic        round_bit_q;
  logic        too_high_q;
  logic        too_low_q;

  always_ff @(posedge clk) begin
    quotient_q <= shifted[24:0];
    round_bit_q <= guard & (sticky | shifted[0]);
    too_high_q <= ~shifted[54] & ~above_zero;
    too_low_q <= shifted[54] & ~above_ones;
  end

  // round and saturate to 24 bits
  logic [25:0] rounded;
  logic [23:0] saturated;

  gcal_prefix_add #(.WIDTH(26)) round_add (
    .a({quotient_q[24], quotient_q}), .b(26'd0), .cin(round_bit_q), .sum(rounded), .cout()
  );

  always_comb begin
    if (too_high_q) saturated = 24'h7fffff;
    else if (too_low_q) saturated = 24'h800000;
    else if (!rounded[25] && rounded[24:23] != 2'b00) saturated = 24'h7fffff;
    else if (rounded[25] && rounded[24:23] != 2'b11) saturated = 24'h800000;
    else saturated = rounded[23:0];
  end

  logic [23:0] new_part_q;

  always_ff @(posedge clk) begin
    new_part_q <= saturated;
  end

  // context for phases 5 to 8
  logic        context2_alive;
  logic [47:0] context2_g_old;
  logic [31:0] context2_m;
  logic [5:0]  context2_ant;
  logic        context2_pol;
  logic        context2_average;
  logic        context2_first;
  logic        context2_last;

  always_ff @(posedge clk) begin
    if (rst) context2_alive <= 1'b0;
    else if (phase[4]) context2_alive <= context1_alive & ~abandon[context1_pol];
    else if (abandon[context2_pol]) context2_alive <= 1'b0;
  end

  // gate the second context
  logic context2_clk;

  gcal_clkgate u_context2_gate (
    .clk       (free_clk),
    .enable    (gate_enable & phase[4]),
    .test_mode (test_mode),
    .gated_clk (context2_clk)
  );

  always_ff @(posedge context2_clk) begin
    context2_g_old <= context1_g_old;
    context2_m <= context1_m;
    context2_ant <= context1_ant;
    context2_pol <= context1_pol;
    context2_average <= context1_average;
    context2_first <= context1_first;
    context2_last <= context1_last;
  end

  // average with the old gain in even iterations
  logic [23:0] old_part;
  logic [24:0] pair_sum;

  assign old_part = phase[5] ? context2_g_old[23:0] : context2_g_old[47:24];

  gcal_prefix_add #(.WIDTH(25)) average_add (
    .a({new_part_q[23], new_part_q}),
    .b(context2_average ? {old_part[23], old_part} : 25'd0),
    .cin(1'b0),
    .sum(pair_sum),
    .cout()
  );

  logic [24:0] pair_sum_q;

  always_ff @(posedge clk) begin
    pair_sum_q <= pair_sum;
  end

  logic [23:0] halved;
  logic [23:0] stored_part;

  gcal_prefix_add #(.WIDTH(24)) half_round (
    .a(pair_sum_q[24:1]), .b(24'd0), .cin(pair_sum_q[1] & pair_sum_q[0]), .sum(halved), .cout()
  );
  assign stored_part = context2_average ? halved : pair_sum_q[23:0];

  logic [23:0] new_re;
  logic [23:0] new_im;

  // gate the new gain parts
  logic new_re_clk;
  logic new_im_clk;

  gcal_clkgate u_new_re_gate (
    .clk       (free_clk),
    .enable    (gate_enable & phase[6]),
    .test_mode (test_mode),
    .gated_clk (new_re_clk)
  );

  gcal_clkgate u_new_im_gate (
    .clk       (free_clk),
    .enable    (gate_enable & phase[7]),
    .test_mode (test_mode),
    .gated_clk (new_im_clk)
  );

  always_ff @(posedge new_re_clk) begin
    new_re <= stored_part;
  end

  always_ff @(posedge new_im_clk) begin
    new_im <= stored_part;
  end

  // context for phases 8 to 11
  logic        context3_alive;
  logic [31:0] context3_m;
  logic [5:0]  context3_ant;
  logic        context3_pol;
  logic        context3_first;
  logic        context3_last;

  always_ff @(posedge clk) begin
    if (rst) context3_alive <= 1'b0;
    else if (phase[7]) context3_alive <= context2_alive & ~abandon[context2_pol];
    else if (abandon[context3_pol]) context3_alive <= 1'b0;
  end

  // gate the third context
  logic context3_clk;

  gcal_clkgate u_context3_gate (
    .clk       (free_clk),
    .enable    (gate_enable & phase[7]),
    .test_mode (test_mode),
    .gated_clk (context3_clk)
  );

  always_ff @(posedge context3_clk) begin
    context3_m <= context2_m;
    context3_ant <= context2_ant;
    context3_pol <= context2_pol;
    context3_first <= context2_first;
    context3_last <= context2_last;
  end

  // weighted vector element, real part in phase 8 and imaginary in phase 9
  logic [23:0] vector_gain_a;
  logic [23:0] vector_gain_b;
  logic [40:0] vector_a_sum;
  logic [40:0] vector_a_carry;
  logic [40:0] vector_b_sum;
  logic [40:0] vector_b_carry;

  assign vector_gain_a = phase[8] ? new_re : new_im;
  assign vector_gain_b = phase[8] ? new_im : new_re;

  gcal_booth_mul #(.A_WIDTH(24), .B_WIDTH(16), .WIDTH(41)) vector_a (
    .a(vector_gain_a), .b(context3_m[15:0]), .sum_row(vector_a_sum), .carry_row(vector_a_carry)
  );
  gcal_booth_mul #(.A_WIDTH(24), .B_WIDTH(16), .WIDTH(41)) vector_b (
    .a(vector_gain_b), .b(context3_m[31:16]), .sum_row(vector_b_sum), .carry_row(vector_b_carry)
  );

  logic [40:0] vector_a_sum_q;
  logic [40:0] vector_a_carry_q;
  logic [40:0] vector_b_sum_q;
  logic [40:0] vector_b_carry_q;
  logic        vector_real_q;

  always_ff @(posedge clk) begin
    vector_a_sum_q <= vector_a_sum;
    vector_a_carry_q <= vector_a_carry;
    vector_b_sum_q <= vector_b_sum;
    vector_b_carry_q <= vector_b_carry;
    vector_real_q <= phase[8];
  end

  // real part subtracts the second product
  logic [40:0] vector_rows [4];
  logic [40:0] vector_sum;
  logic [40:0] vector_carry;
  logic [40:0] vector_value;

  assign vector_rows[0] = vector_a_sum_q;
  assign vector_rows[1] = vector_a_carry_q;
  assign vector_rows[2] = vector_b_sum_q ^ {41{vector_real_q}};
  assign vector_rows[3] = vector_b_carry_q ^ {41{vector_real_q}};

  gcal_csa_tree #(.WIDTH(41), .ROWS(4)) vector_tree (
    .rows(vector_rows), .sum_row(vector_sum), .carry_row(vector_carry)
  );
  gcal_prefix_add #(.WIDTH(41)) vector_add (
    .a(vector_sum),
    .b(vector_carry | {40'd0, vector_real_q}),
    .cin(vector_real_q),
    .sum(vector_value),
    .cout()
  );

  logic [40:0] vector_value_q;

  always_ff @(posedge clk) begin
    vector_value_q <= vector_value;
  end

  // round16
  logic [27:0] vector_rounded;
  logic [15:0] vector_part;

  gcal_prefix_add #(.WIDTH(28)) vector_round (
    .a({vector_value_q[40], vector_value_q[40:14]}),
    .b(28'd0),
    .cin(vector_value_q[13] & ((|vector_value_q[12:0]) | vector_value_q[14])),
    .sum(vector_rounded),
    .cout()
  );

  always_comb begin
    if (!vector_rounded[27] && vector_rounded[26:15] != '0) vector_part = 16'h7fff;
    else if (vector_rounded[27] && vector_rounded[26:15] != '1) vector_part = 16'h8000;
    else vector_part = vector_rounded[15:0];
  end

  // outputs, valid in phase 12
  logic out_g_clk;
  logic out_w_re_clk;
  logic out_w_im_clk;

  // gate the output gain
  gcal_clkgate u_out_g_gate (
    .clk       (free_clk),
    .enable    (gate_enable & phase[8]),
    .test_mode (test_mode),
    .gated_clk (out_g_clk)
  );

  always_ff @(posedge out_g_clk) begin
    out_g <= {new_im, new_re};
  end

  // gate the output element parts
  gcal_clkgate u_out_w_re_gate (
    .clk       (free_clk),
    .enable    (gate_enable & phase[10]),
    .test_mode (test_mode),
    .gated_clk (out_w_re_clk)
  );

  gcal_clkgate u_out_w_im_gate (
    .clk       (free_clk),
    .enable    (gate_enable & phase[11]),
    .test_mode (test_mode),
    .gated_clk (out_w_im_clk)
  );

  always_ff @(posedge out_w_re_clk) begin
    out_w[15:0] <= vector_part;
  end

  always_ff @(posedge out_w_im_clk) begin
    out_w[31:16] <= vector_part;
  end

  // context for phases 12 and 13
  logic context4_alive;
  logic context4_pol;
  logic context4_first;
  logic context4_last;

  always_ff @(posedge clk) begin
    if (rst) context4_alive <= 1'b0;
    else if (phase[11]) context4_alive <= context3_alive & ~abandon[context3_pol];
    else if (abandon[context4_pol]) context4_alive <= 1'b0;
  end

  // gate the fourth context
  logic context4_clk;

  gcal_clkgate u_context4_gate (
    .clk       (free_clk),
    .enable    (gate_enable & phase[11]),
    .test_mode (test_mode),
    .gated_clk (context4_clk)
  );

  always_ff @(posedge context4_clk) begin
    out_ant <= context3_ant;
    context4_pol <= context3_pol;
    context4_first <= context3_first;
    context4_last <= context3_last;
  end

  assign out_valid = phase[12] & context4_alive;
  assign out_pol = context4_pol;

  // squares for the convergence sums: d re in phase 8, d im in 9, g re in 10, g im in 11
  logic [24:0] square_input;
  logic [24:0] difference;
  logic [23:0] difference_new;
  logic [23:0] difference_old;

  assign difference_new = phase[7] ? new_re : new_im;
  assign difference_old = phase[7] ? context2_g_old[23:0] : context2_g_old[47:24];

  gcal_prefix_add #(.WIDTH(25)) difference_add (
    .a({difference_new[23], difference_new}),
    .b(~{difference_old[23], difference_old}),
    .cin(1'b1),
    .sum(difference),
    .cout()
  );

  always_ff @(posedge clk) begin
    if (phase[7] || phase[8]) square_input <= difference;
    else if (phase[9]) square_input <= {new_re[23], new_re};
    else square_input <= {new_im[23], new_im};
  end

  logic [49:0] square_low_sum;
  logic [49:0] square_low_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] square_high_sum;
  logic [49:0] square_high_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  gcal_booth_mul #(.A_WIDTH(25), .B_WIDTH(14), .WIDTH(50), .SHIFT(0)) square_low (
    .a(square_input), .b({1'b0, square_input[12:0]}), .sum_row(square_low_sum), .carry_row(square_low_carry)
  );
  gcal_booth_mul #(.A_WIDTH(25), .B_WIDTH(12), .WIDTH(50), .SHIFT(13)) square_high (
    .a(square_input), .b(square_input[24:13]), .sum_row(square_high_sum), .carry_row(square_high_carry)
  );

  logic [49:0]  square_low_sum_q;
  logic [49:0]  square_low_carry_q;
  logic [49:13] square_high_sum_q;
  logic [49:13] square_high_carry_q;

  always_ff @(posedge clk) begin
    square_low_sum_q <= square_low_sum;
    square_low_carry_q <= square_low_carry;
    square_high_sum_q <= square_high_sum[49:13];
    square_high_carry_q <= square_high_carry[49:13];
  end

  logic [49:0] square_rows [4];
  logic [49:0] square_sum;
  logic [49:0] square_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] square;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square_rows[0] = square_low_sum_q;
  assign square_rows[1] = square_low_carry_q;
  assign square_rows[2] = {square_high_sum_q, 13'b0};
  assign square_rows[3] = {square_high_carry_q, 13'b0};

  gcal_csa_tree #(.WIDTH(50), .ROWS(4)) square_tree (
    .rows(square_rows), .sum_row(square_sum), .carry_row(square_carry)
  );
  gcal_prefix_add #(.WIDTH(50)) square_add (
    .a(square_sum), .b(square_carry), .cin(1'b0), .sum(square), .cout()
  );

  logic [48:0] square_q;

  always_ff @(posedge clk) begin
    square_q <= square[48:0];
  end

  // accumulate: sum |d|^2 in phases 10 and 11, sum |g|^2 in 12 and 13
  logic [1:0][54:0] change_sum;
  logic [1:0][53:0] gain_sum;
  logic        sum_pol;
  logic        sum_first;
  logic        sum_alive;
  logic        sum_change;
  logic        sum_start;
  logic [54:0] sum_base;
  logic [54:0] sum_next;

  assign sum_pol = (phase[12] | phase[13]) ? context4_pol : context3_pol;
  assign sum_first = (phase[12] | phase[13]) ? context4_first : context3_first;
  assign sum_alive = ((phase[12] | phase[13]) & context4_alive) | ((phase[10] | phase[11]) & context3_alive);
  assign sum_change = phase[10] | phase[11];
  assign sum_start = sum_first & (phase[10] | phase[12]);
  assign sum_base = sum_start ? '0 : (sum_change ? change_sum[sum_pol] : {1'b0, gain_sum[sum_pol]});

  gcal_prefix_add #(.WIDTH(55)) sum_add (
    .a(sum_base), .b({6'd0, square_q}), .cin(1'b0), .sum(sum_next), .cout()
  );

  logic [1:0] test_pending;
  logic       sum_final;

  // gate the sums of each polarization
  for (genvar pol = 0; pol < 2; pol++) begin : accumulator
    logic change_sum_clk;
    logic gain_sum_clk;

    gcal_clkgate u_change_sum_gate (
      .clk       (free_clk),
      .enable    (gate_enable & (abandon[pol] | (sum_alive & (sum_pol == 1'(pol)) & sum_change))),
      .test_mode (test_mode),
      .gated_clk (change_sum_clk)
    );

    gcal_clkgate u_gain_sum_gate (
      .clk       (free_clk),
      .enable    (gate_enable & (abandon[pol] | (sum_alive & (sum_pol == 1'(pol)) & ~sum_change))),
      .test_mode (test_mode),
      .gated_clk (gain_sum_clk)
    );

    // clear the sums of a stopped polarization
    always_ff @(posedge change_sum_clk) begin
      if (abandon[pol]) change_sum[pol] <= '0;
      else change_sum[pol] <= sum_next;
    end

    always_ff @(posedge gain_sum_clk) begin
      if (abandon[pol]) gain_sum[pol] <= '0;
      else gain_sum[pol] <= sum_next[53:0];
    end
  end

  // Hold the final sums of an iteration for the test, so that the next
  // iteration of the same polarization may start accumulating at once.
  logic [1:0][54:0] final_change;
  logic [1:0][53:0] final_gain;

  assign sum_final = phase[13] & context4_alive & context4_last;

  // gate the final sums of each polarization
  for (genvar pol = 0; pol < 2; pol++) begin : final_sum
    logic final_sum_clk;

    gcal_clkgate u_final_sum_gate (
      .clk       (free_clk),
      .enable    (gate_enable & (sum_final & (context4_pol == 1'(pol)))),
      .test_mode (test_mode),
      .gated_clk (final_sum_clk)
    );

    always_ff @(posedge final_sum_clk) begin
      final_change[pol] <= change_sum[pol];
      final_gain[pol] <= sum_next[53:0];
    end
  end

  // convergence test: 2^40 sum|d|^2 <= RATIO^2 sum|g|^2
  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_SQUARE,
    TEST_LOAD,
    TEST_MULTIPLY,
    TEST_COMPARE
  } test_state_t;

  test_state_t test_state;
  logic        test_pol;
  logic [5:0]  test_count;
  logic [53:0] test_gain;
  logic [54:0] test_change;
  logic [54:0] test_product;
  logic [31:0] test_multiplier;
  logic [54:0] test_a;
  logic [54:0] test_b;
  logic        test_cin;
  logic [54:0] test_next;
  logic        test_carry;
  logic        test_start;
  logic        test_pick;

  assign test_pick = ~test_pending[0];
  assign test_gain = final_gain[test_pol];
  assign test_change = final_change[test_pol];
  assign test_start = (test_state == TEST_IDLE) & (|test_pending);

  always_comb begin
    test_a = test_product;
    test_b = '0;
    test_cin = 1'b0;
    case (test_state)
      TEST_SQUARE: test_b = test_multiplier[0] ? {39'd0, ratio} : '0;
      TEST_MULTIPLY: test_b = test_multiplier[0] ? {1'b0, test_gain} : '0;
      TEST_COMPARE: begin
        test_a = {8'd0, test_product[54:8]};
        test_b = ~test_change;
        test_cin = 1'b1;
      end
      default: ;
    endcase
  end

  gcal_prefix_add #(.WIDTH(55)) test_add (
    .a(test_a), .b(test_b), .cin(test_cin), .sum(test_next), .cout(test_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      test_pending <= '0;
      test_state <= TEST_IDLE;
      test_count <= '0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      if (sum_final) test_pending[context4_pol] <= 1'b1;
      if (test_start) test_pending[test_pick] <= 1'b0;
      case (test_state)
        TEST_IDLE: begin
          if (test_start) begin
            test_state <= TEST_SQUARE;
            test_count <= 6'd15;
          end
        end
        TEST_SQUARE: begin
          test_count <= test_count - 6'd1;
          if (test_count == '0) test_state <= TEST_LOAD;
        end
        TEST_LOAD: begin
          test_state <= TEST_MULTIPLY;
          test_count <= 6'd31;
        end
        TEST_MULTIPLY: begin
          test_count <= test_count - 6'd1;
          if (test_count == '0) test_state <= TEST_COMPARE;
        end
        TEST_COMPARE: begin
          test_state <= TEST_IDLE;
          done_valid <= 1'b1;
        end
        default: test_state <= TEST_IDLE;
      endcase
      for (int pol = 0; pol < 2; pol++) begin
        if (abandon[pol]) begin
          test_pending[pol] <= 1'b0;
          if (test_state != TEST_IDLE && test_pol == 1'(pol)) begin
            test_state <= TEST_IDLE;
            done_valid <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    case (test_state)
      TEST_IDLE: begin
        test_pol <= test_pick;
        test_product <= '0;
        test_multiplier <= {16'd0, ratio};
      end
      TEST_SQUARE: begin
        test_product <= {1'b0, test_next[54:1]};
        test_multiplier <= {16'd0, test_next[0], test_multiplier[15:1]};
      end
      TEST_LOAD: begin
        test_product <= '0;
        test_multiplier <= {test_product[15:0], test_multiplier[15:0]};
      end
      TEST_MULTIPLY: begin
        test_product <= {1'b0, test_next[54:1]};
        test_multiplier <= {1'b0, test_multiplier[31:1]};
      end
      TEST_COMPARE: begin
        done_pol <= test_pol;
        done_converged <= test_carry;
      end
      default: ;
    endcase
  end

  assign busy = (|queue_full) | (|phase) | (|test_pending) | (test_state != TEST_IDLE) | done_valid;

endmodule
