// Two abutted copies

module gcal_pair (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  input  logic         vis_in_valid,
  input  logic [14:0]  vis_in_chan,
  input  logic [11:0]  vis_in_word,
  input  logic [127:0] vis_in_data,
  output logic         vis_out_valid,
  output logic [14:0]  vis_out_chan,
  output logic [11:0]  vis_out_word,
  output logic [127:0] vis_out_data,

  input  logic         res_in_valid,
  input  logic [14:0]  res_in_chan,
  input  logic [6:0]   res_in_ant,
  input  logic [95:0]  res_in_data,
  output logic         res_out_valid,
  output logic [14:0]  res_out_chan,
  output logic [6:0]   res_out_ant,
  output logic [95:0]  res_out_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [12:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // connect the copies at the seam
  logic         seam_vis_valid;
  logic [14:0]  seam_vis_chan;
  logic [11:0]  seam_vis_word;
  logic [127:0] seam_vis_data;
  logic         seam_res_valid;
  logic [14:0]  seam_res_chan;
  logic [6:0]   seam_res_ant;
  logic [95:0]  seam_res_data;

  // select a copy by address bit 12
  logic [1:0]  psel;
  logic [31:0] prdata [2];
  logic [1:0]  pslverr;
  logic [1:0]  copy_irq;

  assign psel[0] = apb_psel & ~apb_paddr[12];
  assign psel[1] = apb_psel & apb_paddr[12];

  gcal u_copy0 (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .copy_id       (5'd0),
    .vis_in_valid  (vis_in_valid),
    .vis_in_chan   (vis_in_chan),
    .vis_in_word   (vis_in_word),
    .vis_in_data   (vis_in_data),
    .vis_out_valid (seam_vis_valid),
    .vis_out_chan  (seam_vis_chan),
    .vis_out_word  (seam_vis_word),
    .vis_out_data  (seam_vis_data),
    .res_in_valid  (res_in_valid),
    .res_in_chan   (res_in_chan),
    .res_in_ant    (res_in_ant),
    .res_in_data   (res_in_data),
    .res_out_valid (seam_res_valid),
    .res_out_chan  (seam_res_chan),
    .res_out_ant   (seam_res_ant),
    .res_out_data  (seam_res_data),
    .apb_psel      (psel[0]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (prdata[0]),
    .apb_pready    (),
    .apb_pslverr   (pslverr[0]),
    .irq           (copy_irq[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16:0]),
    .scan_out      (scan_out[16:0])
  );

  gcal u_copy1 (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .copy_id       (5'd1),
    .vis_in_valid  (seam_vis_valid),
    .vis_in_chan   (seam_vis_chan),
    .vis_in_word   (seam_vis_word),
    .vis_in_data   (seam_vis_data),
    .vis_out_valid (vis_out_valid),
    .vis_out_chan  (vis_out_chan),
    .vis_out_word  (vis_out_word),
    .vis_out_data  (vis_out_data),
    .res_in_valid  (seam_res_valid),
    .res_in_chan   (seam_res_chan),
    .res_in_ant    (seam_res_ant),
    .res_in_data   (seam_res_data),
    .res_out_valid (res_out_valid),
    .res_out_chan  (res_out_chan),
    .res_out_ant   (res_out_ant),
    .res_out_data  (res_out_data),
    .apb_psel      (psel[1]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (prdata[1]),
    .apb_pready    (),
    .apb_pslverr   (pslverr[1]),
    .irq           (copy_irq[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[33:17]),
    .scan_out      (scan_out[33:17])
  );

  // Combine the responses with an OR, because a copy drives prdata and pslverr low outside its own access.
  // A multiplexer on apb_paddr[12] would add a path from an APB input straight to an APB output.
  assign apb_prdata = prdata[0] | prdata[1];
  assign apb_pslverr = pslverr[0] | pslverr[1];

  // Tie pready high as each copy does. Both copies answer in their access phase, and their own pready pins
  // carry no timing arc, so a gate on them would leave the pair's pready unconstrained.
  assign apb_pready = 1'b1;

  assign irq = copy_irq[0] | copy_irq[1];

endmodule
