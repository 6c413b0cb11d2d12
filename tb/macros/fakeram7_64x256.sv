// Behavioural model of the 64x256 SRAM macro

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input  [5:0]       addr_in,
  input              we_in,
  input  [255:0]     wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // Write the word as given and read it back only in the cycle after an enabled read. An
  // unknown enable or address corrupts the whole array, as the macro's own model does.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (int i = 0; i < 64; i++)
        mem[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int i = 0; i < 64; i++)
        mem[i] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
