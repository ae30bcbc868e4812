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
  output logic [1:0][16:0]   coef_u_p,
  output logic [1:0][16:0]   coef_u_q,
  output logic [3:0][16:0]   coef_s_i,
  output logic [3:0][16:0]   coef_s_q,
  output logic [3:0]         shift_p,
  output logic [3:0]         shift_q,
  output logic               zero_p,
  output logic               zero_q,
  output logic [31:0]        sigma
);

  // Operations are issued at least 8 cycles apart, so a register written at
  // one offset holds its value for the 8 offsets that follow. Values needed
  // later are copied forward at offsets 9, 17 and 24.

  function automatic logic [5:0] leading_one(input logic [33:0] value);
    leading_one = 6'd0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (value[bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  endfunction

  function automatic logic [31:0] sigma_word(input logic [34:0] product, input logic [4:0] shift);
    logic [34:0] shifted;
    shifted = product >> shift;
    sigma_word = (|shifted[34:32]) ? 32'hFFFF_FFFF : shifted[31:0];
  endfunction

  function automatic logic [16:0] scale_weight(input logic [16:0] root, input logic [4:0] exponent);
    logic [16:0] coefficient;
    coefficient = (exponent <= 5'd14) ? (root >> 1) : (root >> (exponent - 5'd13));
    scale_weight = 17'h10000 - coefficient;
  endfunction

  function automatic logic below_four(input logic signed [34:0] value);
    below_four = value[34:2] == 33'd0 || (value[34:2] == '1 && value[1:0] != 2'd0);
  endfunction

  // --------------------------------------------------------------------------
  // Offset 7: differences and magnitudes, or the norms of columns p and q
  // --------------------------------------------------------------------------

  // The sums are valid in this offset only. Both differences are formed, so
  // the magnitude is a select by the sign and not a second subtraction.
  logic               norm_7;
  logic signed [34:0] difference;
  logic signed [34:0] reverse;
  logic [33:0]        difference_size;
  logic [33:0]        gamma_i_size;
  logic [33:0]        gamma_q_size;

  always_ff @(posedge clk) begin
    norm_7 <= norm;
  end

  assign difference      = 35'(signed'({1'b0, beta})) - 35'(signed'({1'b0, alpha}));
  assign reverse         = 35'(signed'({1'b0, alpha})) - 35'(signed'({1'b0, beta}));
  assign difference_size = 34'(difference[34] ? reverse : difference);
  assign gamma_i_size    = 34'(gamma_i[34] ? -gamma_i : gamma_i);
  assign gamma_q_size    = 34'(gamma_q[34] ? -gamma_q : gamma_q);

  logic [33:0] x0_8;
  logic [33:0] x1_8;
  logic [33:0] x2_8;
  logic        norm_8;
  logic        below_floor_8;
  logic [2:0]  signs_8;

  always_ff @(posedge clk) begin
    x0_8          <= norm_7 ? alpha : difference_size;
    x1_8          <= norm_7 ? beta : {gamma_i_size[32:0], 1'b0};
    x2_8          <= {gamma_q_size[32:0], 1'b0};
    norm_8        <= norm_7;
    below_floor_8 <= below_four(gamma_i) && below_four(gamma_q);
    signs_8       <= {difference[34], gamma_i[34], gamma_q[34]};
  end

  // --------------------------------------------------------------------------
  // Offset 8: leading ones
  // --------------------------------------------------------------------------

  logic [5:0] lead_all;
  logic [5:0] lead_p;
  logic [5:0] lead_q;

  assign lead_all = leading_one(x0_8 | x1_8 | x2_8);
  assign lead_p   = leading_one(x0_8);
  assign lead_q   = leading_one(x1_8);

  logic [33:0] x0_9;
  logic [33:0] x1_9;
  logic [33:0] x2_9;
  logic [5:0]  amount0_9;
  logic [5:0]  amount1_9;
  logic [5:0]  amount2_9;
  logic [4:0]  exponent_p_9;
  logic [4:0]  exponent_q_9;
  logic        zero_p_9;
  logic        zero_q_9;
  logic        small_p_9;
  logic        small_q_9;
  logic        norm_9;
  logic        below_floor_9;
  logic [2:0]  signs_9;

  always_ff @(posedge clk) begin
    x0_9          <= x0_8;
    x1_9          <= x1_8;
    x2_9          <= x2_8;
    amount0_9     <= norm_8 ? 6'd32 - {lead_p[5:1], 1'b0} : 6'd33 - lead_all;
    amount1_9     <= norm_8 ? 6'd32 - {lead_q[5:1], 1'b0} : 6'd33 - lead_all;
    amount2_9     <= 6'd33 - lead_all;
    exponent_p_9  <= lead_p[5:1];
    exponent_q_9  <= lead_q[5:1];
    zero_p_9      <= x0_8 == 34'd0;
    zero_q_9      <= x1_8 == 34'd0;
    small_p_9     <= x0_8 < 34'd64;
    small_q_9     <= x1_8 < 34'd64;
    norm_9        <= norm_8;
    below_floor_9 <= below_floor_8;
    signs_9       <= signs_8;
  end

  // --------------------------------------------------------------------------
  // Offset 9: common scaling, or mantissas of alpha and beta
  // --------------------------------------------------------------------------

  logic [33:0] scaled0;
  logic [33:0] scaled1;
  logic [33:0] scaled2;

  assign scaled0 = x0_9 << amount0_9;
  assign scaled1 = x1_9 << amount1_9;
  assign scaled2 = x2_9 << amount2_9;

  // copy A, offsets 10 to 17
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
    if (stage[9]) begin
      hold_a_x0         <= scaled0[33:16];
      hold_a_x1         <= scaled1[33:16];
      hold_a_x2         <= scaled2[33:18];
      hold_a_norm       <= norm_9;
      hold_a_skip       <= below_floor_9 || (scaled1[33:18] == 16'd0 && scaled2[33:18] == 16'd0);
      hold_a_signs      <= signs_9;
      hold_a_exponent_p <= exponent_p_9;
      hold_a_exponent_q <= exponent_q_9;
      hold_a_zero_p     <= zero_p_9;
      hold_a_zero_q     <= zero_q_9;
      hold_a_small_p    <= small_p_9;
      hold_a_small_q    <= small_q_9;
    end
  end

  logic [15:0] scaled_d;
  logic [15:0] scaled_h_i;
  logic [15:0] scaled_h_q;

  assign scaled_d   = hold_a_x0[17:2];
  assign scaled_h_i = hold_a_x1[17:2];
  assign scaled_h_q = hold_a_x2;

  // --------------------------------------------------------------------------
  // Offsets 10 to 12: squares, x and its mantissa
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
  // Offsets 13 and 20: seed lookup for the two reciprocal square roots
  // --------------------------------------------------------------------------

  logic [17:0] second_mantissa;
  logic [17:0] mantissa;

  // copy B, offsets 18 to 25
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

  // c2, sin_i and sin_q, offsets 20 to 27
  logic [16:0] c2;
  logic [17:0] sin_i;
  logic [17:0] sin_q;

  // mantissa of x at offset 12, of 4c^2 or beta at offset 19
  always_ff @(posedge clk) begin
    mantissa <= stage[12] ? first_mantissa : second_mantissa;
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
  logic [16:0] newton_seed_2;
  logic        x_high_hold;

  always_ff @(posedge clk) begin
    newton_mantissa <= mantissa;
    newton_cube     <= cube;
    newton_seed     <= seed;
    newton_seed_1   <= newton_seed;
    newton_seed_2   <= newton_seed_1;
  end

  always_ff @(posedge clk) begin
    if (stage[13]) begin
      x_high_hold <= x_high;
    end
  end

  // --------------------------------------------------------------------------
  // Offsets 14 to 16 and 21 to 23: Newton step
  // --------------------------------------------------------------------------

  logic [37:0] newton_product;

  bft_svd_mult #(.A_WIDTH(18), .B_WIDTH(20), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_newton (
    .clk(clk), .a(newton_mantissa), .b(newton_cube), .product(newton_product)
  );

  logic [38:0] newton_sum;
  logic [16:0] root;

  assign newton_sum = {2'd0, newton_seed_2, 20'd0} + {3'd0, newton_seed_2, 19'd0}
                    - {1'b0, newton_product} + 39'(1 << 19);
  assign root       = (|newton_sum[38:37]) ? 17'h1FFFF : newton_sum[36:20];

  // --------------------------------------------------------------------------
  // Offsets 17, 18 and 24, 25: products with the root
  // --------------------------------------------------------------------------

  logic [17:0] product_a0;
  logic [17:0] product_a1;
  logic [17:0] product_a2;
  logic [16:0] product_b0;
  logic [16:0] product_b1;
  logic [16:0] product_b2;

  always_ff @(posedge clk) begin
    if (stage[16]) begin
      product_a0 <= hold_a_norm ? hold_a_x0 : {2'd0, scaled_d};
      product_a1 <= {2'd0, scaled_h_i};
      product_a2 <= {2'd0, scaled_h_q};
    end else begin
      product_a0 <= hold_b_norm ? hold_b_mantissa_q : {1'b0, c2};
      product_a1 <= sin_i;
      product_a2 <= sin_q;
    end
    product_b0 <= root;
    product_b1 <= root;
    product_b2 <= root;
  end

  logic [34:0] product0;
  logic [34:0] product1;
  logic [34:0] product2;

  bft_svd_mult #(.A_WIDTH(18), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product0 (
    .clk(clk), .a(product_a0), .b(product_b0), .product(product0)
  );
  bft_svd_mult #(.A_WIDTH(18), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product1 (
    .clk(clk), .a(product_a1), .b(product_b1), .product(product1)
  );
  bft_svd_mult #(.A_WIDTH(18), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product2 (
    .clk(clk), .a(product_a2), .b(product_b2), .product(product2)
  );

  // roots kept for the U weights
  logic [16:0] root_p;
  logic [16:0] root_q;

  always_ff @(posedge clk) begin
    if (stage[16]) begin
      root_p <= root;
    end
    if (stage[23]) begin
      root_q <= root;
    end
  end

  // copy B at offset 17
  always_ff @(posedge clk) begin
    if (stage[17]) begin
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
  // Offset 19: cos2, sin_i, sin_q, c2, or the singular value of column p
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
  assign second_mantissa = hold_b_norm ? hold_b_mantissa_q : {c2_now, 1'b0};

  always_ff @(posedge clk) begin
    if (stage[19]) begin
      c2    <= c2_now;
      sin_i <= sin_i_now;
      sin_q <= sin_q_now;
    end
  end

  // --------------------------------------------------------------------------
  // Offsets 18 to 25: copy C, weights, shifts and singular value selects
  // --------------------------------------------------------------------------

  // copy C, offsets 25 to 32
  logic        hold_c_norm;
  logic        hold_c_skip;
  logic        hold_c_negate_i;
  logic        hold_c_negate_q;
  logic [16:0] hold_c_weight_p;
  logic [16:0] hold_c_weight_q;

  always_ff @(posedge clk) begin
    if (stage[24]) begin
      hold_c_norm     <= hold_b_norm;
      hold_c_skip     <= hold_b_skip;
      hold_c_negate_i <= hold_b_signs[2] ^ hold_b_signs[1];
      hold_c_negate_q <= hold_b_signs[2] ^ hold_b_signs[0];
      hold_c_weight_p <= scale_weight(root_p, hold_b_exponent_p);
      hold_c_weight_q <= scale_weight(root_q, hold_b_exponent_q);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[25]) begin
      shift_p <= (hold_b_norm && hold_b_exponent_p <= 5'd14) ? 4'(5'd14 - hold_b_exponent_p) : 4'd0;
      shift_q <= (hold_b_norm && hold_b_exponent_q <= 5'd14) ? 4'(5'd14 - hold_b_exponent_q) : 4'd0;
      zero_p  <= hold_b_norm & hold_b_small_p;
      zero_q  <= hold_b_norm & hold_b_small_q;
    end
  end

  // column p at offset 19, column q at offset 26
  logic       sigma_load;
  logic       sigma_zero;
  logic [4:0] sigma_shift;

  always_ff @(posedge clk) begin
    sigma_load <= stage[18] | stage[25];
    if (stage[18]) begin
      sigma_zero  <= hold_b_zero_p;
      sigma_shift <= 5'd17 - hold_b_exponent_p;
    end else if (stage[25]) begin
      sigma_zero  <= hold_b_zero_q;
      sigma_shift <= 5'd17 - hold_b_exponent_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sigma_load) begin
      sigma <= sigma_zero ? 32'd0 : sigma_word(product0, sigma_shift);
    end
  end

  // --------------------------------------------------------------------------
  // Offset 26: coefficients
  // --------------------------------------------------------------------------

  logic [16:0] cosine;
  logic [16:0] size_s_i;
  logic [16:0] size_s_q;
  logic [16:0] weight_u;
  logic [16:0] next_u_p;
  logic [16:0] next_u_q;
  logic [16:0] next_s_i;
  logic [16:0] next_s_q;

  assign cosine   = 17'(product0 >> 17);
  assign size_s_i = 17'(product1 >> 18);
  assign size_s_q = 17'(product2 >> 18);
  assign weight_u = cosine[16] ? 17'd0 : 17'h10000 - cosine;

  always_comb begin
    if (hold_c_norm) begin
      next_u_p = hold_c_weight_p;
      next_u_q = hold_c_weight_q;
      next_s_i = 17'd0;
      next_s_q = 17'd0;
    end else if (hold_c_skip) begin
      next_u_p = 17'd0;
      next_u_q = 17'd0;
      next_s_i = 17'd0;
      next_s_q = 17'd0;
    end else begin
      next_u_p = weight_u;
      next_u_q = weight_u;
      next_s_i = hold_c_negate_i ? -size_s_i : size_s_i;
      next_s_q = hold_c_negate_q ? -size_s_q : size_s_q;
    end
  end

  // Every multiplier of the apply unit reads a copy of its own, and every
  // coefficient has its own load and clear flags. The rows of V in a
  // normalization pass take the identity, so the weights are cleared once
  // the last row of A has entered the products (offset 30).
  logic [3:0] coef_load;
  logic [1:0] coef_clear;

  always_ff @(posedge clk) begin
    coef_load  <= {4{stage[25]}};
    coef_clear <= {2{stage[29] & hold_c_norm}};
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_coef_u
    always_ff @(posedge clk) begin
      if (coef_load[0]) begin
        coef_u_p[copy] <= next_u_p;
      end else if (coef_clear[0]) begin
        coef_u_p[copy] <= 17'd0;
      end
      if (coef_load[1]) begin
        coef_u_q[copy] <= next_u_q;
      end else if (coef_clear[1]) begin
        coef_u_q[copy] <= 17'd0;
      end
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_coef_s
    always_ff @(posedge clk) begin
      if (coef_load[2]) begin
        coef_s_i[copy] <= next_s_i;
      end
      if (coef_load[3]) begin
        coef_s_q[copy] <= next_s_q;
      end
    end
  end

endmodule
