// ============================================================================
// bft_svd_angle.sv : rotation coefficients and singular values
// ============================================================================

module bft_svd_angle (
  input  logic               clk,
  input  logic [31:1]        stage,
  input  logic               norm,
  input  logic [33:0]        alpha,
  input  logic [33:0]        beta,
  input  logic signed [34:0] gamma_i,
  input  logic signed [34:0] gamma_q,
  output logic [16:0]        coef_u_p,
  output logic [16:0]        coef_u_q,
  output logic [16:0]        coef_s_i,
  output logic [16:0]        coef_s_q,
  output logic [3:0]         shift_p,
  output logic [3:0]         shift_q,
  output logic               zero_p,
  output logic               zero_q,
  output logic [31:0]        sigma
);

  // Operations are issued at least 8 cycles apart, so a register written at
  // one offset holds its value for the 8 offsets that follow. Values needed
  // later are copied forward at offsets 8 and 15.

  function automatic logic [5:0] leading_one(input logic [33:0] value);
    leading_one = 6'd0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (value[bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  endfunction

  function automatic logic [31:0] sigma_word(input logic [34:0] product, input logic [4:0] exponent);
    logic [34:0] shifted;
    shifted = product >> (5'd17 - exponent);
    sigma_word = (|shifted[34:32]) ? 32'hFFFF_FFFF : shifted[31:0];
  endfunction

  function automatic logic [16:0] scale_weight(input logic [16:0] root, input logic [4:0] exponent);
    logic [16:0] coefficient;
    coefficient = (exponent <= 5'd14) ? (root >> 1) : (root >> (exponent - 5'd13));
    scale_weight = 17'h10000 - coefficient;
  endfunction

  // --------------------------------------------------------------------------
  // Offset 6: differences and magnitudes
  // --------------------------------------------------------------------------

  logic signed [34:0] difference;
  logic [33:0]        difference_size;
  logic [33:0]        gamma_i_size;
  logic [33:0]        gamma_q_size;

  assign difference      = 35'(signed'({1'b0, beta})) - 35'(signed'({1'b0, alpha}));
  assign difference_size = 34'(difference[34] ? -difference : difference);
  assign gamma_i_size    = 34'(gamma_i[34] ? -gamma_i : gamma_i);
  assign gamma_q_size    = 34'(gamma_q[34] ? -gamma_q : gamma_q);

  logic [33:0] x0_7;
  logic [33:0] x1_7;
  logic [33:0] x2_7;
  logic        norm_7;
  logic        below_floor_7;
  logic [2:0]  signs_7;

  always_ff @(posedge clk) begin
    x0_7          <= norm ? alpha : difference_size;
    x1_7          <= norm ? beta : {gamma_i_size[32:0], 1'b0};
    x2_7          <= {gamma_q_size[32:0], 1'b0};
    norm_7        <= norm;
    below_floor_7 <= (gamma_i_size < 34'd4) && (gamma_q_size < 34'd4);
    signs_7       <= {difference[34], gamma_i[34], gamma_q[34]};
  end

  // --------------------------------------------------------------------------
  // Offset 7: leading ones
  // --------------------------------------------------------------------------

  logic [5:0] lead_all;
  logic [5:0] lead_p;
  logic [5:0] lead_q;

  assign lead_all = leading_one(x0_7 | x1_7 | x2_7);
  assign lead_p   = leading_one(x0_7);
  assign lead_q   = leading_one(x1_7);

  logic [33:0] x0_8;
  logic [33:0] x1_8;
  logic [33:0] x2_8;
  logic [5:0]  amount0_8;
  logic [5:0]  amount1_8;
  logic [5:0]  amount2_8;
  logic [4:0]  exponent_p_8;
  logic [4:0]  exponent_q_8;
  logic        zero_p_8;
  logic        zero_q_8;
  logic        small_p_8;
  logic        small_q_8;
  logic        norm_8;
  logic        below_floor_8;
  logic [2:0]  signs_8;

  always_ff @(posedge clk) begin
    x0_8          <= x0_7;
    x1_8          <= x1_7;
    x2_8          <= x2_7;
    amount0_8     <= norm_7 ? 6'd32 - {lead_p[5:1], 1'b0} : 6'd33 - lead_all;
    amount1_8     <= norm_7 ? 6'd32 - {lead_q[5:1], 1'b0} : 6'd33 - lead_all;
    amount2_8     <= 6'd33 - lead_all;
    exponent_p_8  <= lead_p[5:1];
    exponent_q_8  <= lead_q[5:1];
    zero_p_8      <= x0_7 == 34'd0;
    zero_q_8      <= x1_7 == 34'd0;
    small_p_8     <= x0_7 < 34'd64;
    small_q_8     <= x1_7 < 34'd64;
    norm_8        <= norm_7;
    below_floor_8 <= below_floor_7;
    signs_8       <= signs_7;
  end

  // --------------------------------------------------------------------------
  // Offset 8: common scaling, or mantissas of alpha and beta
  // --------------------------------------------------------------------------

  logic [33:0] scaled0;
  logic [33:0] scaled1;
  logic [33:0] scaled2;

  assign scaled0 = x0_8 << amount0_8;
  assign scaled1 = x1_8 << amount1_8;
  assign scaled2 = x2_8 << amount2_8;

  // copy A, offsets 9 to 16
  logic [17:0] hold_a_x0;
  logic [17:0] hold_a_x1;
  logic [15:0] hold_a_x2;
  logic        hold_a_norm;
  logic        hold_a_skip;
  logic [2:0]  hold_a_signs;
  logic [4:0]  hold_a_exponent_p;
  logic [4:0]  hold_a_exponent_q;
  logic        hold_a_zero_p;
  logic        hold_a_zero_q;
  logic        hold_a_small_p;
  logic        hold_a_small_q;

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      hold_a_x0         <= scaled0[33:16];
      hold_a_x1         <= scaled1[33:16];
      hold_a_x2         <= scaled2[33:18];
      hold_a_norm       <= norm_8;
      hold_a_skip       <= below_floor_8 || (scaled1[33:18] == 16'd0 && scaled2[33:18] == 16'd0);
      hold_a_signs      <= signs_8;
      hold_a_exponent_p <= exponent_p_8;
      hold_a_exponent_q <= exponent_q_8;
      hold_a_zero_p     <= zero_p_8;
      hold_a_zero_q     <= zero_q_8;
      hold_a_small_p    <= small_p_8;
      hold_a_small_q    <= small_q_8;
    end
  end

  logic [15:0] scaled_d;
  logic [15:0] scaled_h_i;
  logic [15:0] scaled_h_q;

  assign scaled_d   = hold_a_x0[17:2];
  assign scaled_h_i = hold_a_x1[17:2];
  assign scaled_h_q = hold_a_x2;

  // --------------------------------------------------------------------------
  // Offsets 9 and 10: squares, x and its mantissa
  // --------------------------------------------------------------------------

  logic [31:0] square_d;
  logic [31:0] square_h_i;
  logic [31:0] square_h_q;

  bft_svd_square #(.WIDTH(16), .SIGNED(1'b0)) u_square_d (
    .clk(clk), .a(scaled_d), .product(square_d)
  );
  bft_svd_square #(.WIDTH(16), .SIGNED(1'b0)) u_square_h_i (
    .clk(clk), .a(scaled_h_i), .product(square_h_i)
  );
  bft_svd_square #(.WIDTH(16), .SIGNED(1'b0)) u_square_h_q (
    .clk(clk), .a(scaled_h_q), .product(square_h_q)
  );

  logic [33:0] x_sum;
  logic        x_sum_high;
  logic [17:0] first_mantissa;
  logic        x_high;

  assign x_sum          = 34'(square_d) + 34'(square_h_i) + 34'(square_h_q);
  assign x_sum_high     = x_sum[33] | x_sum[32];
  assign first_mantissa = hold_a_norm ? hold_a_x0 : (x_sum_high ? x_sum[33:16] : x_sum[31:14]);

  always_ff @(posedge clk) begin
    x_high <= x_sum_high;
  end

  // --------------------------------------------------------------------------
  // Offsets 11 and 16: seed lookup for the two reciprocal square roots
  // --------------------------------------------------------------------------

  logic [17:0] second_mantissa;
  logic [17:0] mantissa;

  // copy B, offsets 16 to 23
  logic        hold_b_norm;
  logic        hold_b_skip;
  logic [2:0]  hold_b_signs;
  logic [4:0]  hold_b_exponent_p;
  logic [4:0]  hold_b_exponent_q;
  logic        hold_b_zero_p;
  logic        hold_b_zero_q;
  logic        hold_b_small_p;
  logic        hold_b_small_q;
  logic [17:0] hold_b_mantissa_q;

  // c2, sin_i and sin_q, offsets 16 to 23
  logic [16:0] c2;
  logic [17:0] sin_i;
  logic [17:0] sin_q;

  // mantissa of x at offset 10, of 4c^2 or beta at offset 15
  always_ff @(posedge clk) begin
    mantissa <= stage[10] ? first_mantissa : second_mantissa;
  end

  logic [16:0] seed;
  logic [19:0] cube;

  bft_svd_seed u_seed (
    .mantissa (mantissa),
    .seed     (seed),
    .cube     (cube)
  );

  logic [17:0] newton_mantissa;
  logic [19:0] newton_cube;
  logic [16:0] newton_seed;
  logic [16:0] newton_seed_1;
  logic        x_high_hold;

  always_ff @(posedge clk) begin
    newton_mantissa <= mantissa;
    newton_cube     <= cube;
    newton_seed     <= seed;
    newton_seed_1   <= newton_seed;
  end

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      x_high_hold <= x_high;
    end
  end

  // --------------------------------------------------------------------------
  // Offsets 12, 13 and 17, 18: Newton step
  // --------------------------------------------------------------------------

  logic [37:0] newton_product;

  bft_svd_mult #(.A_WIDTH(18), .B_WIDTH(20), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_newton (
    .clk(clk), .a(newton_mantissa), .b(newton_cube), .product(newton_product)
  );

  logic [38:0] newton_sum;
  logic [16:0] root;

  assign newton_sum = {2'd0, newton_seed_1, 20'd0} + {3'd0, newton_seed_1, 19'd0}
                    - {1'b0, newton_product} + 39'(1 << 19);
  assign root       = (|newton_sum[38:37]) ? 17'h1FFFF : newton_sum[36:20];

  // --------------------------------------------------------------------------
  // Offsets 14 and 19: products with the root
  // --------------------------------------------------------------------------

  logic [17:0] product_a0;
  logic [17:0] product_a1;
  logic [17:0] product_a2;
  logic [16:0] product_b;

  always_ff @(posedge clk) begin
    if (stage[13]) begin
      product_a0 <= hold_a_norm ? hold_a_x0 : {2'd0, scaled_d};
      product_a1 <= {2'd0, scaled_h_i};
      product_a2 <= {2'd0, scaled_h_q};
    end else begin
      product_a0 <= hold_b_norm ? hold_b_mantissa_q : {1'b0, c2};
      product_a1 <= sin_i;
      product_a2 <= sin_q;
    end
    product_b <= root;
  end

  logic [34:0] product0;
  logic [34:0] product1;
  logic [34:0] product2;

  bft_svd_mult #(.A_WIDTH(18), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product0 (
    .clk(clk), .a(product_a0), .b(product_b), .product(product0)
  );
  bft_svd_mult #(.A_WIDTH(18), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product1 (
    .clk(clk), .a(product_a1), .b(product_b), .product(product1)
  );
  bft_svd_mult #(.A_WIDTH(18), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product2 (
    .clk(clk), .a(product_a2), .b(product_b), .product(product2)
  );

  // roots kept for the U weights
  logic [16:0] root_p;
  logic [16:0] root_q;

  always_ff @(posedge clk) begin
    if (stage[13]) begin
      root_p <= root;
    end
    if (stage[18]) begin
      root_q <= root;
    end
  end

  // copy B at offset 15
  always_ff @(posedge clk) begin
    if (stage[15]) begin
      hold_b_norm       <= hold_a_norm;
      hold_b_skip       <= hold_a_skip;
      hold_b_signs      <= hold_a_signs;
      hold_b_exponent_p <= hold_a_exponent_p;
      hold_b_exponent_q <= hold_a_exponent_q;
      hold_b_zero_p     <= hold_a_zero_p;
      hold_b_zero_q     <= hold_a_zero_q;
      hold_b_small_p    <= hold_a_small_p;
      hold_b_small_q    <= hold_a_small_q;
      hold_b_mantissa_q <= hold_a_x1;
    end
  end

  // --------------------------------------------------------------------------
  // Offset 15: cos2, sin_i, sin_q, c2, or the singular value of column p
  // --------------------------------------------------------------------------

  logic [17:0] cos2_now;
  logic [17:0] sin_i_now;
  logic [17:0] sin_q_now;
  logic [17:0] c2_sum;

  assign cos2_now  = 18'(x_high_hold ? product0 >> 16 : product0 >> 15);
  assign sin_i_now = 18'(x_high_hold ? product1 >> 16 : product1 >> 15);
  assign sin_q_now = 18'(x_high_hold ? product2 >> 16 : product2 >> 15);
  assign c2_sum    = 18'((19'h20000 + 19'(cos2_now)) >> 1);

  logic [16:0] c2_now;

  assign c2_now          = c2_sum[17] ? 17'h1FFFF : c2_sum[16:0];
  assign second_mantissa = hold_a_norm ? hold_a_x1 : {c2_now, 1'b0};

  always_ff @(posedge clk) begin
    if (stage[15]) begin
      c2              <= c2_now;
      sin_i           <= sin_i_now;
      sin_q           <= sin_q_now;
    end
  end

  // --------------------------------------------------------------------------
  // Offset 19: apply shifts for the normalization
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (stage[19]) begin
      shift_p <= (hold_b_norm && hold_b_exponent_p <= 5'd14) ? 4'(5'd14 - hold_b_exponent_p) : 4'd0;
      shift_q <= (hold_b_norm && hold_b_exponent_q <= 5'd14) ? 4'(5'd14 - hold_b_exponent_q) : 4'd0;
      zero_p  <= hold_b_norm & hold_b_small_p;
      zero_q  <= hold_b_norm & hold_b_small_q;
    end
  end

  // --------------------------------------------------------------------------
  // Offset 20: coefficients, or the singular value of column q
  // --------------------------------------------------------------------------

  logic [16:0] cosine;
  logic [16:0] size_s_i;
  logic [16:0] size_s_q;
  logic [16:0] weight_u;
  logic        negate_i;
  logic        negate_q;

  assign cosine   = 17'(product0 >> 17);
  assign size_s_i = 17'(product1 >> 18);
  assign size_s_q = 17'(product2 >> 18);
  assign weight_u = cosine[16] ? 17'd0 : 17'h10000 - cosine;
  assign negate_i = hold_b_signs[2] ^ hold_b_signs[1];
  assign negate_q = hold_b_signs[2] ^ hold_b_signs[0];

  always_ff @(posedge clk) begin
    if (stage[20]) begin
      if (hold_b_norm) begin
        coef_u_p <= scale_weight(root_p, hold_b_exponent_p);
        coef_u_q <= scale_weight(root_q, hold_b_exponent_q);
        coef_s_i <= 17'd0;
        coef_s_q <= 17'd0;
      end else if (hold_b_skip) begin
        coef_u_p <= 17'd0;
        coef_u_q <= 17'd0;
        coef_s_i <= 17'd0;
        coef_s_q <= 17'd0;
      end else begin
        coef_u_p <= weight_u;
        coef_u_q <= weight_u;
        coef_s_i <= negate_i ? -size_s_i : size_s_i;
        coef_s_q <= negate_q ? -size_s_q : size_s_q;
      end
    end
  end

  // singular values, column p at offset 15 and column q at offset 20
  always_ff @(posedge clk) begin
    if (stage[15]) begin
      sigma <= hold_a_zero_p ? 32'd0 : sigma_word(product0, hold_a_exponent_p);
    end else if (stage[20]) begin
      sigma <= hold_b_zero_q ? 32'd0 : sigma_word(product0, hold_b_exponent_q);
    end
  end

endmodule
