// Behavioural model of the 256x128 SRAM macro

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input  [7:0]       addr_in,
  input              we_in,
  input  [127:0]     wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // Write the word as given and read it back only in the cycle after an enabled read. An
  // unknown enable or address corrupts the whole array, as the macro's own model does.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (int i = 0; i < 256; i++)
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
      for (int i = 0; i < 256; i++)
        mem[i] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
