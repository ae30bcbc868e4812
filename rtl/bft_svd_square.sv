// ============================================================================
// bft_svd_square.sv : two-stage registered square
// ============================================================================

module bft_svd_square #(
  parameter int WIDTH  = 16,
  parameter bit SIGNED = 1'b1
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     a,
  output logic [2*WIDTH-1:0]   product
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  // a = h * 2^LOW + l, with l unsigned, so a^2 = h^2 * 2^(2 LOW) + h l * 2^(LOW + 1) + l^2
  logic signed [HIGH:0]        h;
  logic signed [LOW:0]         l;
  logic signed [2*HIGH+1:0]    h_h_full;
  logic signed [HIGH+LOW+1:0]  h_l_full;
  logic signed [2*LOW+1:0]     l_l_full;

  assign h        = {SIGNED & a[WIDTH-1], a[WIDTH-1:LOW]};
  assign l        = {1'b0, a[LOW-1:0]};
  assign h_h_full = h * h;
  assign h_l_full = h * l;
  assign l_l_full = l * l;

  // partial products
  logic [2*HIGH-1:0]  h_h;
  logic [HIGH+LOW:0]  h_l;
  logic [2*LOW-1:0]   l_l;

  always_ff @(posedge clk) begin
    h_h <= h_h_full[2*HIGH-1:0];
    h_l <= h_l_full[HIGH+LOW:0];
    l_l <= l_l_full[2*LOW-1:0];
  end

  // sum
  always_ff @(posedge clk) begin
    product <= {h_h, (2*LOW)'(0)} + ((2*WIDTH)'(signed'(h_l)) << (LOW + 1)) + (2*WIDTH)'(l_l);
  end

endmodule
