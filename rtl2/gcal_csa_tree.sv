// Carry-save reduction tree

module gcal_csa_tree #(
  parameter int WIDTH = 32,
  parameter int ROWS = 9
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum_row,
  output logic [WIDTH-1:0] carry_row
);

  // rows left after each level of 3:2 counters
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      if (count > 2) count = 2 * (count / 3) + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + (count % 3);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int IN_ROWS = rows_at(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int REST = IN_ROWS % 3;
    localparam int OUT_ROWS = 2 * GROUPS + REST;

    logic [WIDTH-1:0] in_rows [IN_ROWS];
    logic [WIDTH-1:0] out_rows [OUT_ROWS];

    if (level == 0) begin : first
      assign in_rows = rows;
    end else begin : later
      assign in_rows = reduce[level-1].out_rows;
    end

    // full adders on each group of three rows
    for (genvar group = 0; group < GROUPS; group++) begin : counter
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = in_rows[3*group];
      assign y = in_rows[3*group+1];
      assign z = in_rows[3*group+2];
      assign out_rows[2*group] = x ^ y ^ z;
      assign out_rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    // pass the leftover rows
    for (genvar row = 0; row < REST; row++) begin : pass
      assign out_rows[2*GROUPS+row] = in_rows[3*GROUPS+row];
    end
  end

  if (LEVELS == 0) begin : no_levels
    assign sum_row = rows[0];
    if (ROWS == 2) begin : pair
      assign carry_row = rows[1];
    end else begin : single
      assign carry_row = '0;
    end
  end else begin : result
    assign sum_row = reduce[LEVELS-1].out_rows[0];
    assign carry_row = reduce[LEVELS-1].out_rows[1];
  end

endmodule
