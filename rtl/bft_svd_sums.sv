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

  // Row of columns p (bits 31:0) and q, in three copies: for the squares,
  // for the products of gamma_i and for those of gamma_q. Each part then
  // feeds one multiplier of each copy.
  logic [63:0] row_square;
  logic [63:0] row_i;
  logic [63:0] row_q;

  always_ff @(posedge clk) begin
    row_square <= row;
    row_i      <= row;
    row_q      <= row;
  end

  // products, two stages
  logic [31:0] p_i_p_i;
  logic [31:0] p_q_p_q;
  logic [31:0] q_i_q_i;
  logic [31:0] q_q_q_q;
  logic [31:0] p_i_q_i;
  logic [31:0] p_q_q_q;
  logic [31:0] p_i_q_q;
  logic [31:0] p_q_q_i;

  bft_svd_square u_p_i_p_i (.clk(clk), .a(row_square[15:0]),  .product(p_i_p_i));
  bft_svd_square u_p_q_p_q (.clk(clk), .a(row_square[31:16]), .product(p_q_p_q));
  bft_svd_square u_q_i_q_i (.clk(clk), .a(row_square[47:32]), .product(q_i_q_i));
  bft_svd_square u_q_q_q_q (.clk(clk), .a(row_square[63:48]), .product(q_q_q_q));
  bft_svd_mult u_p_i_q_i (.clk(clk), .a(row_i[15:0]),  .b(row_i[47:32]), .product(p_i_q_i));
  bft_svd_mult u_p_q_q_q (.clk(clk), .a(row_i[31:16]), .b(row_i[63:48]), .product(p_q_q_q));
  bft_svd_mult u_p_i_q_q (.clk(clk), .a(row_q[15:0]),  .b(row_q[63:48]), .product(p_i_q_q));
  bft_svd_mult u_p_q_q_i (.clk(clk), .a(row_q[31:16]), .b(row_q[47:32]), .product(p_q_q_i));

  // restart flags, one copy for each half of each sum
  logic [1:0] first_alpha;
  logic [1:0] first_beta;
  logic [1:0] first_gamma_i;
  logic [1:0] first_gamma_q;

  always_ff @(posedge clk) begin
    first_alpha   <= {2{first}};
    first_beta    <= {2{first}};
    first_gamma_i <= {2{first}};
    first_gamma_q <= {2{first}};
  end

  // sums, restarted by the products of row 0
  logic [33:0]        alpha_base;
  logic [33:0]        beta_base;
  logic signed [34:0] gamma_i_base;
  logic signed [34:0] gamma_q_base;

  assign alpha_base   = {first_alpha[1] ? 17'd0 : alpha[33:17], first_alpha[0] ? 17'd0 : alpha[16:0]};
  assign beta_base    = {first_beta[1] ? 17'd0 : beta[33:17], first_beta[0] ? 17'd0 : beta[16:0]};
  assign gamma_i_base = {first_gamma_i[1] ? 18'd0 : gamma_i[34:17], first_gamma_i[0] ? 17'd0 : gamma_i[16:0]};
  assign gamma_q_base = {first_gamma_q[1] ? 18'd0 : gamma_q[34:17], first_gamma_q[0] ? 17'd0 : gamma_q[16:0]};

  always_ff @(posedge clk) begin
    alpha   <= alpha_base + 34'(p_i_p_i) + 34'(p_q_p_q);
    beta    <= beta_base + 34'(q_i_q_i) + 34'(q_q_q_q);
    gamma_i <= gamma_i_base + 35'(signed'(p_i_q_i)) + 35'(signed'(p_q_q_q));
    gamma_q <= gamma_q_base + 35'(signed'(p_i_q_q)) - 35'(signed'(p_q_q_i));
  end

endmodule
