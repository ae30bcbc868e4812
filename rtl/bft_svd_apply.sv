// ============================================================================
// bft_svd_apply.sv : rotation of one row of columns p and q
// ============================================================================

module bft_svd_apply (
  input  logic        clk,
  input  logic [63:0] row,
  input  logic        scale,
  input  logic [3:0]  shift_p,
  input  logic [3:0]  shift_q,
  input  logic        zero_p,
  input  logic        zero_q,
  input  logic        identity,
  input  logic [16:0] coef_u_p,
  input  logic [16:0] coef_u_q,
  input  logic [16:0] coef_s_i,
  input  logic [16:0] coef_s_q,
  output logic [63:0] result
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
  // Row register, U shift for the normalization
  // --------------------------------------------------------------------------

  logic [15:0] p_i;
  logic [15:0] p_q;
  logic [15:0] q_i;
  logic [15:0] q_q;
  logic        identity_row;

  always_ff @(posedge clk) begin
    p_i          <= scale ? scaled(row[15:0], shift_p, zero_p) : row[15:0];
    p_q          <= scale ? scaled(row[31:16], shift_p, zero_p) : row[31:16];
    q_i          <= scale ? scaled(row[47:32], shift_q, zero_q) : row[47:32];
    q_q          <= scale ? scaled(row[63:48], shift_q, zero_q) : row[63:48];
    identity_row <= identity;
  end

  // --------------------------------------------------------------------------
  // Twelve products
  // --------------------------------------------------------------------------

  logic [16:0] u_p;
  logic [16:0] u_q;
  logic [16:0] s_i;
  logic [16:0] s_q;

  assign u_p = identity_row ? 17'd0 : coef_u_p;
  assign u_q = identity_row ? 17'd0 : coef_u_q;
  assign s_i = identity_row ? 17'd0 : coef_s_i;
  assign s_q = identity_row ? 17'd0 : coef_s_q;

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

  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_u_p_i   (.clk(clk), .a(p_i), .b(u_p), .product(u_p_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_u_p_q   (.clk(clk), .a(p_q), .b(u_p), .product(u_p_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_u_q_i   (.clk(clk), .a(q_i), .b(u_q), .product(u_q_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_u_q_q   (.clk(clk), .a(q_q), .b(u_q), .product(u_q_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_i_q_i (.clk(clk), .a(q_i), .b(s_i), .product(s_i_q_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_q_q_q (.clk(clk), .a(q_q), .b(s_q), .product(s_q_q_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_i_q_q (.clk(clk), .a(q_q), .b(s_i), .product(s_i_q_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_q_q_i (.clk(clk), .a(q_i), .b(s_q), .product(s_q_q_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_i_p_i (.clk(clk), .a(p_i), .b(s_i), .product(s_i_p_i));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_q_p_q (.clk(clk), .a(p_q), .b(s_q), .product(s_q_p_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_i_p_q (.clk(clk), .a(p_q), .b(s_i), .product(s_i_p_q));
  bft_svd_mult #(.A_WIDTH(16), .B_WIDTH(17)) u_s_q_p_i (.clk(clk), .a(p_i), .b(s_q), .product(s_q_p_i));

  // row parts, aligned with the products
  logic [63:0] row_1;

  always_ff @(posedge clk) begin
    row_1 <= {q_q, q_i, p_q, p_i};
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
    sum_p_i <= part(row_1[15:0]) - wide(u_p_i) - wide(s_i_q_i) - wide(s_q_q_q);
    sum_p_q <= part(row_1[31:16]) - wide(u_p_q) - wide(s_i_q_q) + wide(s_q_q_i);
    sum_q_i <= part(row_1[47:32]) - wide(u_q_i) + wide(s_i_p_i) - wide(s_q_p_q);
    sum_q_q <= part(row_1[63:48]) - wide(u_q_q) + wide(s_i_p_q) + wide(s_q_p_i);
  end

  always_ff @(posedge clk) begin
    result <= {rounded(sum_q_q), rounded(sum_q_i), rounded(sum_p_q), rounded(sum_p_i)};
  end

endmodule
