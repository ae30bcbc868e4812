// ============================================================================
// apply_sat_angle_tb.sv : angle unit roots and sampled coefficients
// ============================================================================

module apply_sat_angle_tb;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Operations, issued every 8 cycles as the sequencer does
  // --------------------------------------------------------------------------

  // +roots: normalization passes with alpha and beta stepping through every
  // mantissa from 2^16 to 2^18 - 1. +sample=N: N rotations of random sums.
  int                 operations;
  logic               roots;
  int                 cycle = 0;
  logic [31:1]        stage;
  logic               norm;
  logic [33:0]        alpha;
  logic [33:0]        beta;
  logic signed [34:0] gamma_i;
  logic signed [34:0] gamma_q;

  assign norm = roots;

  initial begin
    roots = $test$plusargs("roots");
    if (roots) begin
      operations = 98304;
    end else if (!$value$plusargs("sample=%d", operations)) begin
      $display("apply_sat_angle_tb: give +roots or +sample=N");
      $finish;
    end
  end

  always_comb begin
    for (int offset = 1; offset <= 31; offset++) begin
      stage[offset] = cycle >= offset && (cycle - offset) % 8 == 0 && (cycle - offset) / 8 < operations;
    end
  end

  // Sums of one size, so that every angle occurs. A shift picks the size,
  // and beta and the inner products lie near alpha, at it or anywhere.
  function automatic logic [33:0] sized(input int shift);
    logic [63:0] value;
    value = {$urandom, $urandom};
    return 34'(value >> shift);
  endfunction

  function automatic logic signed [34:0] signed_sized(input int shift);
    logic [33:0] size;
    size = sized(shift + 1);
    return $urandom % 2 ? -35'(size) : 35'(size);
  endfunction

  int          shift;
  logic [33:0] size;

  // sums are read at offset 7 of their operation
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 6 && (cycle - 6) % 8 == 0) begin
      if (roots) begin
        alpha   <= 34'(32'h10000 + 2 * ((cycle - 6) / 8));
        beta    <= 34'(32'h10000 + 2 * ((cycle - 6) / 8) + 1);
        gamma_i <= '0;
        gamma_q <= '0;
      end else begin
        shift = 30 + $urandom % 34;
        size  = sized(shift);
        alpha <= size;
        case ($urandom % 3)
          0: beta <= size;
          1: beta <= sized(shift + 4 + $urandom % 20) ^ size;
          default: beta <= sized(shift);
        endcase
        gamma_i <= $urandom % 8 == 0 ? 35'($signed($urandom % 9) - 4) : signed_sized(shift + $urandom % 4);
        gamma_q <= $urandom % 8 == 0 ? 35'($signed($urandom % 9) - 4) : signed_sized(shift + $urandom % 4);
      end
    end
  end

  bft_svd_angle dut (
    .clk      (clk),
    .stage    (stage),
    .norm     (norm),
    .alpha    (alpha),
    .beta     (beta),
    .gamma_i  (gamma_i),
    .gamma_q  (gamma_q),
    .coef_u_p (),
    .coef_u_q (),
    .coef_s_i (),
    .coef_s_q (),
    .shift_p  (),
    .shift_q  (),
    .zero_p   (),
    .zero_q   (),
    .sigma    ()
  );

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // The mantissa register at offsets 13 and 20 feeds the root at offsets 16
  // and 23. Operations overlap, so the values are kept by operation number
  // modulo 4. Every line carries the operation number, so a lost or
  // repeated line is seen by the reader.
  logic [17:0] mantissa_13 [4];
  logic [17:0] mantissa_20 [4];
  logic [16:0] root_16 [4];
  logic [16:0] root_23 [4];
  logic [15:0] scaled [4][3];
  logic        high [4];

  always @(negedge clk) begin
    for (int operation = (cycle - 27) / 8; operation <= cycle / 8; operation++) begin
      if (operation >= 0 && operation < operations) begin
        case (cycle - 8 * operation)
          13: mantissa_13[operation % 4] = dut.mantissa;
          16: begin
            root_16[operation % 4] = dut.root;
            scaled[operation % 4]  = '{dut.scaled_d, dut.scaled_h_i, dut.scaled_h_q};
            high[operation % 4]    = dut.x_high_hold;
            if (roots) $display("root %0d %0d %0d", operation, mantissa_13[operation % 4], dut.root);
          end
          20: mantissa_20[operation % 4] = dut.mantissa;
          23: begin
            root_23[operation % 4] = dut.root;
            if (roots) $display("root %0d %0d %0d", operation, mantissa_20[operation % 4], dut.root);
          end
          27: if (!roots) $display("coef %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                                   operation, dut.hold_c_norm, dut.hold_c_skip, dut.c2, dut.sin_i,
                                   dut.sin_q, dut.coef_u_p[0], dut.coef_u_q[1], dut.coef_s_i[0],
                                   dut.coef_s_q[3], dut.coef_s_i[2], scaled[operation % 4][0],
                                   scaled[operation % 4][1], scaled[operation % 4][2], high[operation % 4],
                                   mantissa_13[operation % 4], root_16[operation % 4],
                                   mantissa_20[operation % 4], root_23[operation % 4],
                                   dut.hold_c_negate_i, dut.hold_c_negate_q, dut.coef_s_q[0]);
          default: ;
        endcase
      end
    end
    if (cycle == 8 * operations + 40) begin
      $display("end %0d", operations);
      $finish;
    end
  end

endmodule
