// ============================================================================
// bft_svd_sums.sv : column norms and inner product
// ============================================================================

module bft_svd_sums (
  input  logic               clk,
  input  logic [63:0]        row,
  input  logic               first,
  output logic [33:0]        alpha,
  output logic [33:0]        beta,
  output logic signed [34:0] gamma_i,
  output logic signed [34:0] gamma_q
);

  // row of columns p (bits 31:0) and q
  logic [63:0] row_reg;

  always_ff @(posedge clk) begin
    row_reg <= row;
  end

  // products
  logic [31:0] p_i_p_i;
  logic [31:0] p_q_p_q;
  logic [31:0] q_i_q_i;
  logic [31:0] q_q_q_q;
  logic [31:0] p_i_q_i;
  logic [31:0] p_q_q_q;
  logic [31:0] p_i_q_q;
  logic [31:0] p_q_q_i;

  bft_svd_square u_p_i_p_i (.clk(clk), .a(row_reg[15:0]),  .product(p_i_p_i));
  bft_svd_square u_p_q_p_q (.clk(clk), .a(row_reg[31:16]), .product(p_q_p_q));
  bft_svd_square u_q_i_q_i (.clk(clk), .a(row_reg[47:32]), .product(q_i_q_i));
  bft_svd_square u_q_q_q_q (.clk(clk), .a(row_reg[63:48]), .product(q_q_q_q));
  bft_svd_mult u_p_i_q_i (.clk(clk), .a(row_reg[15:0]),  .b(row_reg[47:32]), .product(p_i_q_i));
  bft_svd_mult u_p_q_q_q (.clk(clk), .a(row_reg[31:16]), .b(row_reg[63:48]), .product(p_q_q_q));
  bft_svd_mult u_p_i_q_q (.clk(clk), .a(row_reg[15:0]),  .b(row_reg[63:48]), .product(p_i_q_q));
  bft_svd_mult u_p_q_q_i (.clk(clk), .a(row_reg[31:16]), .b(row_reg[47:32]), .product(p_q_q_i));

  // sums, restarted by the products of row 0
  logic [33:0]        alpha_base;
  logic [33:0]        beta_base;
  logic signed [34:0] gamma_i_base;
  logic signed [34:0] gamma_q_base;

  assign alpha_base   = first ? 34'd0 : alpha;
  assign beta_base    = first ? 34'd0 : beta;
  assign gamma_i_base = first ? 35'sd0 : gamma_i;
  assign gamma_q_base = first ? 35'sd0 : gamma_q;

  always_ff @(posedge clk) begin
    alpha   <= alpha_base + 34'(p_i_p_i) + 34'(p_q_p_q);
    beta    <= beta_base + 34'(q_i_q_i) + 34'(q_q_q_q);
    gamma_i <= gamma_i_base + 35'(signed'(p_i_q_i)) + 35'(signed'(p_q_q_q));
    gamma_q <= gamma_q_base + 35'(signed'(p_i_q_q)) - 35'(signed'(p_q_q_i));
  end

endmodule
