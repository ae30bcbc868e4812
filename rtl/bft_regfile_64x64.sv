// ===========================================================================
// bft_regfile_64x64.sv : two-clock 64x64 register file macro wrapper
// ===========================================================================

module bft_regfile_64x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  // The macro's clock pins draw their energy on every edge, enabled or not
  logic wgclk;
  logic rgclk;

  bft_clock_gate u_wr_gate (.clk(wclk), .enable(wen), .scan_en(scan_en), .gclk(wgclk));
  bft_clock_gate u_rd_gate (.clk(rclk), .enable(ren), .scan_en(scan_en), .gclk(rgclk));

  fakeregfile_64x64 u_macro (
    .wclk      (wgclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rgclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
