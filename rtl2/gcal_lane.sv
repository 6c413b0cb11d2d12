// Complex multiply-accumulate lane

module gcal_lane (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        gate_enable,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_v,
  input  logic [31:0] in_w,
  input  logic [31:0] in_wsq,
  input  logic        in_own,
  output logic        out_valid,
  output logic [39:0] out_num_re,
  output logic [39:0] out_num_im,
  output logic [31:0] out_wpp
);

  // entry registers
  logic        entry_valid;
  logic        entry_first;
  logic        entry_last;
  logic [31:0] entry_v;
  logic [31:0] entry_w;
  logic [31:0] own_wsq;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
    end else begin
      entry_valid <= in_valid;
      entry_first <= in_valid & in_first;
      entry_last <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    entry_v <= in_v;
    entry_w <= in_w;
  end

  // gate the own |w|^2
  logic own_wsq_clk;

  // The lane's own gates take the free clock with the lane's enable ANDed in, so that they stand one
  // gate deep in the clock tree rather than behind the lane gate.
  gcal_clkgate u_own_wsq_gate (
    .clk       (free_clk),
    .enable    (gate_enable & (in_valid & in_own)),
    .test_mode (test_mode),
    .gated_clk (own_wsq_clk)
  );

  always_ff @(posedge own_wsq_clk) begin
    own_wsq <= in_wsq;
  end

  // partial products of the four real products
  logic [31:0] rr_sum;
  logic [31:0] rr_carry;
  logic [31:0] ii_sum;
  logic [31:0] ii_carry;
  logic [32:0] ri_sum;
  logic [32:0] ri_carry;
  logic [32:0] ir_sum;
  logic [32:0] ir_carry;

  gcal_booth_mul #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) mul_rr (
    .a(entry_v[15:0]), .b(entry_w[15:0]), .sum_row(rr_sum), .carry_row(rr_carry)
  );
  gcal_booth_mul #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) mul_ii (
    .a(entry_v[31:16]), .b(entry_w[31:16]), .sum_row(ii_sum), .carry_row(ii_carry)
  );
  gcal_booth_mul #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33)) mul_ri (
    .a(entry_v[15:0]), .b(entry_w[31:16]), .sum_row(ri_sum), .carry_row(ri_carry)
  );
  gcal_booth_mul #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33)) mul_ir (
    .a(entry_v[31:16]), .b(entry_w[15:0]), .sum_row(ir_sum), .carry_row(ir_carry)
  );

  // first multiplier stage registers
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [31:0] rr_sum_q;
  logic [31:0] rr_carry_q;
  logic [31:0] ii_sum_q;
  logic [31:0] ii_carry_q;
  logic [32:0] ri_sum_q;
  logic [32:0] ri_carry_q;
  logic [32:0] ir_sum_q;
  logic [32:0] ir_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= entry_valid;
      product_first <= entry_first;
      product_last <= entry_last;
    end
  end

  always_ff @(posedge clk) begin
    rr_sum_q <= rr_sum;
    rr_carry_q <= rr_carry;
    ii_sum_q <= ii_sum;
    ii_carry_q <= ii_carry;
    ri_sum_q <= ri_sum;
    ri_carry_q <= ri_carry;
    ir_sum_q <= ir_sum;
    ir_carry_q <= ir_carry;
  end

  // carry of a 3:2 counter, top bit dropped
  function automatic logic [30:0] majority32(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */
    carry = (x & y) | (x & z) | (y & z);
    return carry[30:0];
  endfunction

  function automatic logic [31:0] majority33(logic [32:0] x, logic [32:0] y, logic [32:0] z);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */
    carry = (x & y) | (x & z) | (y & z);
    return carry[31:0];
  endfunction

  // real part: rr - ii, the two increments of the negation go into the free carry LSBs
  logic [31:0] re_sum1;
  logic [31:0] re_carry1;
  logic [31:0] re_sum2;
  logic [31:0] re_carry2;
  logic [31:0] re_value;

  assign re_sum1 = rr_sum_q ^ rr_carry_q ^ ~ii_sum_q;
  assign re_carry1 = {majority32(rr_sum_q, rr_carry_q, ~ii_sum_q), 1'b1};
  assign re_sum2 = re_sum1 ^ re_carry1 ^ ~ii_carry_q;
  assign re_carry2 = {majority32(re_sum1, re_carry1, ~ii_carry_q), 1'b1};

  gcal_prefix_add #(.WIDTH(32)) add_re (
    .a(re_sum2), .b(re_carry2), .cin(1'b0), .sum(re_value), .cout()
  );

  // imaginary part: ri + ir
  logic [32:0] im_sum1;
  logic [32:0] im_carry1;
  logic [32:0] im_sum2;
  logic [32:0] im_carry2;
  logic [32:0] im_value;

  assign im_sum1 = ri_sum_q ^ ri_carry_q ^ ir_sum_q;
  assign im_carry1 = {majority33(ri_sum_q, ri_carry_q, ir_sum_q), 1'b0};
  assign im_sum2 = im_sum1 ^ im_carry1 ^ ir_carry_q;
  assign im_carry2 = {majority33(im_sum1, im_carry1, ir_carry_q), 1'b0};

  gcal_prefix_add #(.WIDTH(33)) add_im (
    .a(im_sum2), .b(im_carry2), .cin(1'b0), .sum(im_value), .cout()
  );

  // second multiplier stage registers
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [31:0] term_re;
  logic [32:0] term_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_first <= product_first;
      term_last <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    term_re <= re_value;
    term_im <= im_value;
  end

  // accumulate loop, the first term of a row replaces the sum
  logic [39:0] acc_re;
  logic [39:0] acc_im;
  logic [39:0] next_re;
  logic [39:0] next_im;

  gcal_prefix_add #(.WIDTH(40)) acc_add_re (
    .a(acc_re & {40{~term_first}}), .b({{8{term_re[31]}}, term_re}), .cin(1'b0), .sum(next_re), .cout()
  );
  gcal_prefix_add #(.WIDTH(40)) acc_add_im (
    .a(acc_im & {40{~term_first}}), .b({{7{term_im[32]}}, term_im}), .cin(1'b0), .sum(next_im), .cout()
  );

  always_ff @(posedge clk) begin
    if (term_valid) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
  end

  // row result
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= term_valid & term_last;
  end

  // gate the row's own |w|^2
  logic out_wpp_clk;

  gcal_clkgate u_out_wpp_gate (
    .clk       (free_clk),
    .enable    (gate_enable & entry_last),
    .test_mode (test_mode),
    .gated_clk (out_wpp_clk)
  );

  always_ff @(posedge out_wpp_clk) begin
    out_wpp <= own_wsq;
  end

  assign out_num_re = acc_re;
  assign out_num_im = acc_im;

endmodule
