// Gray-coded event counter

module gcal_gray_count (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       clear,
  input  logic       step,
  output logic [7:0] gray
);

  logic [7:0] gray_q;
  logic [7:0] binary;
  logic [7:0] binary_next;

  // convert to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      binary[i] = ^(gray_q >> i);
    end
  end

  assign binary_next = binary + 8'd1;

  // clock the count only when it clears or steps
  logic count_clk;

  gcal_clkgate u_gate (
    .clk       (clk),
    .enable    (clear | step),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  // Keep only the Gray value in flops, so every bit leaves the domain straight from a register.
  always_ff @(posedge count_clk) begin
    if (clear) begin
      gray_q <= 8'd0;
    end else begin
      gray_q <= binary_next ^ (binary_next >> 1);
    end
  end

  assign gray = gray_q;

endmodule
