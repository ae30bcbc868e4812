// ===========================================================================
// svd_angle_zero.sv : zero column flag against the product it selects
// ===========================================================================

module svd_angle_zero (
  input  logic               clk,
  input  logic               issue,
  input  logic               norm,
  input  logic [33:0]        alpha,
  input  logic [33:0]        beta,
  input  logic signed [34:0] gamma_i,
  input  logic signed [34:0] gamma_q
);

  // ---------------------------------------------------------------------------
  // Issue shift register, as the sequencer drives it
  // ---------------------------------------------------------------------------

  // The sequencer issues only when stage[7:1] is clear, so any eight
  // consecutive offsets hold at most one operation.
  logic [38:1] stage = '0;

  always_ff @(posedge clk) begin
    stage <= {stage[37:1], issue};
  end

  always_comb begin
    assume (!(issue && |stage[7:1]));
    for (int low = 1; low <= 31; low++) begin
      assert ($countones(stage[low +: 8]) <= 1);
    end
  end

  logic [1:0][16:0] coef_u_p;
  logic [1:0][16:0] coef_u_q;
  logic [3:0][16:0] coef_s_i;
  logic [3:0][16:0] coef_s_q;
  logic [3:0]       shift_p;
  logic [3:0]       shift_q;
  logic             zero_p;
  logic             zero_q;
  logic [31:0]      sigma;

  bft_svd_angle u_angle (
    .clk      (clk),
    .stage    (stage[31:1]),
    .norm     (norm),
    .alpha    (alpha),
    .beta     (beta),
    .gamma_i  (gamma_i),
    .gamma_q  (gamma_q),
    .coef_u_p (coef_u_p),
    .coef_u_q (coef_u_q),
    .coef_s_i (coef_s_i),
    .coef_s_q (coef_s_q),
    .shift_p  (shift_p),
    .shift_q  (shift_q),
    .zero_p   (zero_p),
    .zero_q   (zero_q),
    .sigma    (sigma)
  );

  // ---------------------------------------------------------------------------
  // Load of the singular value of column p
  // ---------------------------------------------------------------------------

  // sigma_zero of column p comes from zero_p_9 through hold_a_zero_p and
  // hold_b_zero_p, and nothing else reads them. When the flag selects 0, the
  // product that it passes over must be 0 as well.
  logic from_p = 1'b0;

  always_ff @(posedge clk) begin
    from_p <= stage[18];
  end

  always_comb begin
    if (u_angle.sigma_load && from_p && `FLAG) begin
      assert (u_angle.product0 == 35'd0);
    end
  end

endmodule
