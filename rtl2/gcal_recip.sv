// Correctly rounded reciprocal

module gcal_recip (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        gate_enable,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [39:0] in_d,
  output logic        out_valid,
  output logic [24:0] out_r,
  output logic [5:0]  out_shift,
  output logic        out_zero
);

  // Six sequential dividers take jobs in turn. Each is busy 24 cycles, so a
  // new job may start every fourth cycle.
  localparam int UNITS = 6;
  localparam int STEPS = 23;

  // normalize by 32, 16 and 8
  logic [39:0] coarse_32;
  logic [39:0] coarse_16;
  logic [39:0] coarse_8;
  logic [2:0]  coarse_count;

  assign coarse_count[2] = (in_d[39:8] == '0);
  assign coarse_32 = coarse_count[2] ? {in_d[7:0], 32'b0} : in_d;
  assign coarse_count[1] = (coarse_32[39:24] == '0);
  assign coarse_16 = coarse_count[1] ? {coarse_32[23:0], 16'b0} : coarse_32;
  assign coarse_count[0] = (coarse_16[39:32] == '0);
  assign coarse_8 = coarse_count[0] ? {coarse_16[31:0], 8'b0} : coarse_16;

  logic        coarse_valid;
  logic [39:0] coarse_d;
  logic [2:0]  coarse_zeros;

  always_ff @(posedge clk) begin
    if (rst) coarse_valid <= 1'b0;
    else coarse_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    coarse_d <= coarse_8;
    coarse_zeros <= coarse_count;
  end

  // normalize by 4, 2 and 1
  logic [39:0] fine_4;
  logic [39:0] fine_2;
  logic [39:0] fine_1;
  logic [2:0]  fine_count;

  assign fine_count[2] = (coarse_d[39:36] == '0);
  assign fine_4 = fine_count[2] ? {coarse_d[35:0], 4'b0} : coarse_d;
  assign fine_count[1] = (fine_4[39:38] == '0);
  assign fine_2 = fine_count[1] ? {fine_4[37:0], 2'b0} : fine_4;
  assign fine_count[0] = ~fine_2[39];
  assign fine_1 = fine_count[0] ? {fine_2[38:0], 1'b0} : fine_2;

  logic        norm_valid;
  logic [39:0] norm_d;
  logic [5:0]  norm_shift;
  logic        norm_zero;

  always_ff @(posedge clk) begin
    if (rst) norm_valid <= 1'b0;
    else norm_valid <= coarse_valid;
  end

  // shift n + 9 = 49 - leading zeros
  always_ff @(posedge clk) begin
    norm_d <= fine_1;
    norm_shift <= 6'd49 - {coarse_zeros, fine_count};
    norm_zero <= ~fine_1[39];
  end

  // The quotient bit of weight 2^23 is always 1 for a normalized divisor, so
  // the dividers start from the remainder 2^40 - d.
  logic [39:0] start_remainder;
  logic        start_power;

  gcal_prefix_add #(.WIDTH(40)) negate (
    .a(~norm_d), .b(40'd0), .cin(1'b1), .sum(start_remainder), .cout()
  );
  assign start_power = (norm_d[38:0] == '0);

  // round-robin unit pointer
  logic [UNITS-1:0] load_select;

  always_ff @(posedge clk) begin
    if (rst) load_select <= UNITS'(1);
    else if (norm_valid) load_select <= {load_select[UNITS-2:0], load_select[UNITS-1]};
  end

  // dividers
  logic [UNITS-1:0] unit_ready;
  logic [22:0]      unit_quotient [UNITS];
  logic [UNITS-1:0] unit_guard;
  logic [UNITS-1:0] unit_tie;
  logic [UNITS-1:0] unit_power;
  logic [UNITS-1:0] unit_zero;
  logic [UNITS-1:0][5:0] unit_shift;

  for (genvar unit = 0; unit < UNITS; unit++) begin : divider
    logic        full;
    logic [4:0]  count;
    logic [39:0] remainder;
    logic [38:0] divisor;
    logic [22:0] quotient;
    logic [40:0] doubled;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [40:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits;
    logic        load;

    assign load = norm_valid & load_select[unit];

    // trial subtraction of the divisor from twice the remainder
    assign doubled = {remainder, 1'b0};
    gcal_prefix_add #(.WIDTH(41)) trial (
      .a(doubled), .b(~{2'b01, divisor}), .cin(1'b1), .sum(difference), .cout(fits)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        full <= 1'b0;
        count <= '0;
      end else if (load) begin
        full <= 1'b1;
        count <= 5'(STEPS);
      end else begin
        if (count != '0) count <= count - 5'd1;
        if (unit_ready[unit]) full <= 1'b0;
      end
    end

    // gate the divisor and the job flags
    logic divisor_clk;

    // The divider's gates take the free clock with the update unit's enable ANDed in, one gate deep.
    gcal_clkgate u_divisor_gate (
      .clk       (free_clk),
      .enable    (gate_enable & load),
      .test_mode (test_mode),
      .gated_clk (divisor_clk)
    );

    always_ff @(posedge divisor_clk) begin
      divisor <= norm_d[38:0];
      unit_power[unit] <= start_power;
      unit_zero[unit] <= norm_zero;
      unit_shift[unit] <= norm_shift;
    end

    // gate the remainder
    logic remainder_clk;

    gcal_clkgate u_remainder_gate (
      .clk       (free_clk),
      .enable    (gate_enable & (load | (count != '0))),
      .test_mode (test_mode),
      .gated_clk (remainder_clk)
    );

    always_ff @(posedge remainder_clk) begin
      if (load) remainder <= start_remainder;
      else remainder <= fits ? difference[39:0] : doubled[39:0];
    end

    // Leave the load cycle out of the quotient's enable, because a load
    // holds the quotient.
    logic quotient_clk;

    gcal_clkgate u_quotient_gate (
      .clk       (free_clk),
      .enable    (gate_enable & (~load & (count != '0))),
      .test_mode (test_mode),
      .gated_clk (quotient_clk)
    );

    always_ff @(posedge quotient_clk) begin
      quotient <= {quotient[21:0], fits};
    end

    // The next trial after the last step is the guard bit; the remainder is
    // then exactly half the divisor on a tie.
    assign unit_ready[unit] = full & (count == '0);
    assign unit_quotient[unit] = quotient;
    assign unit_guard[unit] = fits;
    assign unit_tie[unit] = (doubled == {2'b01, divisor});
  end

  // pick the finished unit
  logic [22:0] done_quotient;
  logic        done_guard;
  logic        done_tie;
  logic        done_power;
  logic        done_zero;
  logic [5:0]  done_shift;

  always_comb begin
    done_quotient = '0;
    done_guard = 1'b0;
    done_tie = 1'b0;
    done_power = 1'b0;
    done_zero = 1'b0;
    done_shift = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      done_quotient |= unit_quotient[unit] & {23{unit_ready[unit]}};
      done_guard |= unit_guard[unit] & unit_ready[unit];
      done_tie |= unit_tie[unit] & unit_ready[unit];
      done_power |= unit_power[unit] & unit_ready[unit];
      done_zero |= unit_zero[unit] & unit_ready[unit];
      done_shift |= unit_shift[unit] & {6{unit_ready[unit]}};
    end
  end

  // round half to even
  logic        round_valid;
  logic [22:0] round_quotient;
  logic        round_up;
  logic        round_power;
  logic        round_zero;
  logic [5:0]  round_shift;

  always_ff @(posedge clk) begin
    if (rst) round_valid <= 1'b0;
    else round_valid <= |unit_ready;
  end

  always_ff @(posedge clk) begin
    round_quotient <= done_quotient;
    round_up <= done_guard & (~done_tie | done_quotient[0]);
    round_power <= done_power;
    round_zero <= done_zero;
    round_shift <= done_shift;
  end

  logic [23:0] rounded;
  logic        rounded_carry;

  gcal_prefix_add #(.WIDTH(24)) increment (
    .a({1'b1, round_quotient}), .b(24'd0), .cin(round_up), .sum(rounded), .cout(rounded_carry)
  );

  // output registers, a zero divisor gives r = 0
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= round_valid;
  end

  always_ff @(posedge clk) begin
    if (round_zero) begin
      out_r <= '0;
      out_shift <= '0;
    end else if (round_power) begin
      out_r <= 25'h1000000;
      out_shift <= round_shift;
    end else begin
      out_r <= {rounded_carry, rounded};
      out_shift <= round_shift;
    end
    out_zero <= round_zero;
  end

endmodule
