// Kogge-Stone adder

module gcal_prefix_add #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum,
  output logic             cout
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_g [LEVELS+1];
  logic [WIDTH-1:0] group_p [LEVELS+1];

  // bit generate and propagate, carry in folded into bit 0
  assign propagate = a ^ b;
  always_comb begin
    generate_bit = a & b;
    generate_bit[0] = (a[0] & b[0]) | (propagate[0] & cin);
  end
  assign group_g[0] = generate_bit;
  assign group_p[0] = propagate;

  // prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << level;
    assign group_g[level+1] = group_g[level] | (group_p[level] & (group_g[level] << SPAN));
    assign group_p[level+1] = group_p[level] & (group_p[level] << SPAN);
  end

  // sum bits
  if (WIDTH > 1) begin : wide
    assign sum = propagate ^ {group_g[LEVELS][WIDTH-2:0], cin};
  end else begin : narrow
    assign sum = propagate ^ cin;
  end
  assign cout = group_g[LEVELS][WIDTH-1];

endmodule
