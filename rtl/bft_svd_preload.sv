// ============================================================================
// bft_svd_preload.sv : next candidate's matrix, row by row
// ============================================================================

module bft_svd_preload (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [511:0] matrix,
  input  logic         shift,
  output logic [127:0] row
);

  logic         clock;
  logic [127:0] rows [4];

  bft_clock_gate u_gate (
    .clk     (clk),
    .enable  (capture | shift),
    .scan_en (scan_en),
    .gclk    (clock)
  );

  always_ff @(posedge clock) begin
    if (capture) begin
      rows[0] <= matrix[127:0];
      rows[1] <= matrix[255:128];
      rows[2] <= matrix[383:256];
      rows[3] <= matrix[511:384];
    end else begin
      rows[0] <= rows[1];
      rows[1] <= rows[2];
      rows[2] <= rows[3];
    end
  end

  assign row = rows[0];

endmodule
