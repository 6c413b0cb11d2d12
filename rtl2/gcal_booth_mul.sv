// Radix-4 Booth multiplier, carry-save result

module gcal_booth_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32,
  parameter int SHIFT = 0
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum_row,
  output logic [WIDTH-1:0]   carry_row
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int SPAN = A_WIDTH + 2 * DIGITS + SHIFT + 1;
  localparam int PLACED = (SPAN > WIDTH) ? SPAN : WIDTH;

  // The sign of every partial product is inverted and the missing weights are
  // paid back by one constant, so rows need no sign extension.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] one;
    value = '0;
    one = '0;
    one[0] = 1'b1;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (A_WIDTH + 2 * digit + SHIFT < WIDTH) value = value - (one << (A_WIDTH + 2 * digit + SHIFT));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

  if (2 * (DIGITS - 1) >= A_WIDTH) begin : bad_size
    $error("gcal_booth_mul: B_WIDTH too large for A_WIDTH");
  end

  logic [2*DIGITS:0] b_ext;
  logic [A_WIDTH:0]  a_ext;
  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0]  rows [ROWS];

  assign b_ext = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign a_ext = {a[A_WIDTH-1], a};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;
    logic [A_WIDTH:0] selected;
    logic [A_WIDTH:0] partial;
    // bits above WIDTH are dropped, the result is modulo 2^WIDTH
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PLACED-1:0] placed;
    /* verilator lint_on UNUSEDSIGNAL */

    // recode one digit
    assign high = b_ext[2*digit+2];
    assign middle = b_ext[2*digit+1];
    assign low = b_ext[2*digit];
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high;

    // select and complement the multiple
    assign selected = ({(A_WIDTH+1){one}} & a_ext) | ({(A_WIDTH+1){two}} & {a_ext[A_WIDTH-1:0], 1'b0});
    assign partial = selected ^ {(A_WIDTH+1){high}};

    // place the row, with the previous digit's increment below it
    if (digit == 0) begin : lowest
      assign placed = PLACED'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << SHIFT;
    end else begin : upper
      assign placed = (PLACED'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * digit + SHIFT))
                    | (PLACED'(negative[digit-1]) << (2 * digit - 2 + SHIFT));
    end
    assign rows[digit] = placed[WIDTH-1:0];
  end

  // constant row carries the last increment
  assign rows[DIGITS] = CONSTANT | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2 + SHIFT));

  gcal_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS(ROWS)
  ) tree (
    .rows(rows),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

endmodule
