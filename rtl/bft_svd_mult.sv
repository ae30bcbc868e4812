// ============================================================================
// bft_svd_mult.sv : registered multiplier
// ============================================================================

module bft_svd_mult #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH:0] a_value;
  logic signed [B_WIDTH:0] b_value;
  logic signed [WIDTH+1:0] full;

  assign a_value = {A_SIGNED & a[A_WIDTH-1], a};
  assign b_value = {B_SIGNED & b[B_WIDTH-1], b};
  assign full    = a_value * b_value;

  always_ff @(posedge clk) begin
    product <= full[WIDTH-1:0];
  end

endmodule
