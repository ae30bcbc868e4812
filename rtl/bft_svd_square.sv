// ============================================================================
// bft_svd_square.sv : registered square
// ============================================================================

module bft_svd_square #(
  parameter int WIDTH  = 16,
  parameter bit SIGNED = 1'b1
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     a,
  output logic [2*WIDTH-1:0]   product
);

  logic signed [WIDTH:0]     value;
  logic signed [2*WIDTH+1:0] full;

  assign value = {SIGNED & a[WIDTH-1], a};
  assign full  = value * value;

  always_ff @(posedge clk) begin
    product <= full[2*WIDTH-1:0];
  end

endmodule
