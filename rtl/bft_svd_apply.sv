// ============================================================================
// bft_svd_apply.sv : rotation of one row of columns p and q
// ============================================================================

module bft_svd_apply (
  input  logic             clk,
  input  logic [63:0]      row,
  input  logic             scale,
  input  logic [3:0]       shift_p,
  input  logic [3:0]       shift_q,
  input  logic             zero_p,
  input  logic             zero_q,
  input  logic [1:0][16:0] coef_u_p,
  input  logic [1:0][16:0] coef_u_q,
  input  logic [3:0][16:0] coef_s_i,
  input  logic [3:0][16:0] coef_s_q,
  output logic [63:0]      result
);

  function automatic logic [15:0] scaled(input logic [15:0] value, input logic [3:0] shift, input logic zero);
    scaled = zero ? 16'd0 : value << shift;
  endfunction

  function automatic logic [15:0] rounded(input logic signed [33:0] sum);
    logic signed [18:0] quotient;
    quotient = 19'((sum + 34'sd32768) >>> 16);
    if (quotient > 19'sd32767) begin
      rounded = 16'h7FFF;
    end else if (quotient < -19'sd32768) begin
      rounded = 16'h8000;
    end else begin
      rounded = quotient[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Row registers, U shift for the normalization
  // --------------------------------------------------------------------------

  logic [63:0] row_in;

  assign row_in[15:0]  = scale ? scaled(row[15:0], shift_p, zero_p) : row[15:0];
  assign row_in[31:16] = scale ? scaled(row[31:16], shift_p, zero_p) : row[31:16];
  assign row_in[47:32] = scale ? scaled(row[47:32], shift_q, zero_q) : row[47:32];
  assign row_in[63:48] = scale ? scaled(row[63:48], shift_q, zero_q) : row[63:48];

  // One copy for the products with u, one for those with s_i and one for
  // those with s_q, so each part feeds one multiplier of each copy.
  logic [63:0] row_u;
  logic [63:0] row_s_i;
  logic [63:0] row_s_q;

  always_ff @(posedge clk) begin
    row_u   <= row_in;
    row_s_i <= row_in;
    row_s_q <= row_in;
  end

  // --------------------------------------------------------------------------
  // Twelve products, two stages
  // --------------------------------------------------------------------------

  logic [32:0] u_p_i;
  logic [32:0] u_p_q;
  logic [32:0] u_q_i;
  logic [32:0] u_q_q;
  logic [32:0] s_i_q_i;
  logic [32:0] s_q_q_q;
  logic [32:0] s_i_q_q;
  logic [32:0] s_q_q_i;
  logic [32:0] s_i_p_i;
  logic [32:0] s_q_p_q;
  logic [32:0] s_i_p_q;
  logic [32:0] s_q_p_i;

  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_u_p_i   (.clk(clk), .a(row_u[15:0]),    .b(coef_u_p[0]), .product(u_p_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_u_p_q   (.clk(clk), .a(row_u[31:16]),   .b(coef_u_p[1]), .product(u_p_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_u_q_i   (.clk(clk), .a(row_u[47:32]),   .b(coef_u_q[0]), .product(u_q_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_u_q_q   (.clk(clk), .a(row_u[63:48]),   .b(coef_u_q[1]), .product(u_q_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_i_q_i (.clk(clk), .a(row_s_i[47:32]), .b(coef_s_i[0]), .product(s_i_q_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_q_q_q (.clk(clk), .a(row_s_q[63:48]), .b(coef_s_q[0]), .product(s_q_q_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_i_q_q (.clk(clk), .a(row_s_i[63:48]), .b(coef_s_i[1]), .product(s_i_q_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_q_q_i (.clk(clk), .a(row_s_q[47:32]), .b(coef_s_q[1]), .product(s_q_q_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_i_p_i (.clk(clk), .a(row_s_i[15:0]),  .b(coef_s_i[2]), .product(s_i_p_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_q_p_q (.clk(clk), .a(row_s_q[31:16]), .b(coef_s_q[2]), .product(s_q_p_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_i_p_q (.clk(clk), .a(row_s_i[31:16]), .b(coef_s_i[3]), .product(s_i_p_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_q_p_i (.clk(clk), .a(row_s_q[15:0]),  .b(coef_s_q[3]), .product(s_q_p_i));

  // row parts, aligned with the products
  logic [63:0] row_1;
  logic [63:0] row_2;

  always_ff @(posedge clk) begin
    row_1 <= row_u;
    row_2 <= row_1;
  end

  // --------------------------------------------------------------------------
  // Sums, rounding and saturation
  // --------------------------------------------------------------------------

  function automatic logic signed [33:0] part(input logic [15:0] value);
    part = 34'(signed'(value)) <<< 16;
  endfunction

  function automatic logic signed [33:0] wide(input logic [32:0] value);
    wide = 34'(signed'(value));
  endfunction

  logic signed [33:0] sum_p_i;
  logic signed [33:0] sum_p_q;
  logic signed [33:0] sum_q_i;
  logic signed [33:0] sum_q_q;

  always_ff @(posedge clk) begin
    sum_p_i <= part(row_2[15:0]) - wide(u_p_i) - wide(s_i_q_i) - wide(s_q_q_q);
    sum_p_q <= part(row_2[31:16]) - wide(u_p_q) - wide(s_i_q_q) + wide(s_q_q_i);
    sum_q_i <= part(row_2[47:32]) - wide(u_q_i) + wide(s_i_p_i) - wide(s_q_p_q);
    sum_q_q <= part(row_2[63:48]) - wide(u_q_q) + wide(s_i_p_q) + wide(s_q_p_i);
  end

  always_ff @(posedge clk) begin
    result <= {rounded(sum_q_q), rounded(sum_q_i), rounded(sum_p_q), rounded(sum_p_i)};
  end

endmodule
