// ===========================================================================
// bft_reset_sync.sv : reset synchronizer, active-high output
// ===========================================================================

module bft_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  // Both edges of the raw reset pass through the two flops, so assertion
  // also waits for the clock. Every flop of the domain then sees the same edge.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= ~arst_n;
    rst  <= meta;
  end

endmodule
