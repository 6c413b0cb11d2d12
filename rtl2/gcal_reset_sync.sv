// Reset synchronizer

module gcal_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] release_q;
  logic [1:0] reset_q;

  // clear the release stages asynchronously from the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // Pass the released reset through two plain flops, so the domain also enters reset on a clock edge.
  always_ff @(posedge clk) begin
    reset_q <= {reset_q[0], ~release_q[1]};
  end

  assign rst = reset_q[1];

endmodule
