// ===========================================================================
// front_regfile.sv : register file wrapper without clock gates
// ===========================================================================

// The macro model itself tests wen and ren, so the gates of the wrapper add
// no function. The proofs use this copy, which needs no latch.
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

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
