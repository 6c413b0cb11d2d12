// SRAM wrapper, 256x128

module gcal_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic sram_clk;

  // Clock the SRAM only in its access cycles. A clock edge with ce low does
  // nothing to the array, and the SRAM's clock pin power is paid per edge.
  gcal_clkgate u_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (test_mode),
    .gated_clk (sram_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (sram_clk),
    .ce_in   (ce)
  );

endmodule
