// ============================================================================
// bft_svd_mult.sv : two-stage registered multiplier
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
  localparam int LOW   = B_WIDTH / 2;
  localparam int HIGH  = B_WIDTH - LOW;

  // b = b_high * 2^LOW + b_low, with b_low unsigned
  logic signed [A_WIDTH:0]       a_value;
  logic signed [LOW:0]           b_low;
  logic signed [HIGH:0]          b_high;
  logic signed [A_WIDTH+LOW+1:0] low_full;
  logic signed [WIDTH+1:0]       high_full;

  assign a_value   = {A_SIGNED & a[A_WIDTH-1], a};
  assign b_low     = {1'b0, b[LOW-1:0]};
  assign b_high    = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW]};
  assign low_full  = a_value * b_low;
  assign high_full = a_value * b_high;

  // partial products
  logic [A_WIDTH+LOW:0] low;
  logic [WIDTH-LOW-1:0] high;

  always_ff @(posedge clk) begin
    low  <= low_full[A_WIDTH+LOW:0];
    high <= high_full[WIDTH-LOW-1:0];
  end

  // sum
  always_ff @(posedge clk) begin
    product <= {high, LOW'(0)} + WIDTH'(signed'(low));
  end

endmodule
