// ===========================================================================
// apply_sat_exact.sv : apply unit against its rounded 34-bit sums
// ===========================================================================

// Stand-in for the multiplier, two registered stages of an exact product.
// apply_sat_mult_tb checks every product of the 16 by 17-bit multiplier.
module bft_svd_mult #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 17,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  logic signed [A_WIDTH+B_WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    first   <= $signed(a) * $signed(b);
    product <= first;
  end

endmodule

module apply_sat_exact (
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
  input  logic [3:0][16:0] coef_s_q
);

  logic [63:0] result;

  bft_svd_apply dut (
    .clk      (clk),
    .row      (row),
    .scale    (scale),
    .shift_p  (shift_p),
    .shift_q  (shift_q),
    .zero_p   (zero_p),
    .zero_q   (zero_q),
    .coef_u_p (coef_u_p),
    .coef_u_q (coef_u_q),
    .coef_s_i (coef_s_i),
    .coef_s_q (coef_s_q),
    .result   (result)
  );

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  function automatic logic signed [15:0] part_in(input logic [15:0] value, input logic [3:0] shift,
                                                 input logic zero);
    return !scale ? value : (zero ? 16'd0 : value << shift);
  endfunction

  logic signed [15:0] row_in [4];
  logic signed [15:0] row_1 [4];
  logic signed [15:0] row_2 [4];
  logic signed [15:0] row_3 [4];

  assign row_in[0] = part_in(row[15:0], shift_p, zero_p);
  assign row_in[1] = part_in(row[31:16], shift_p, zero_p);
  assign row_in[2] = part_in(row[47:32], shift_q, zero_q);
  assign row_in[3] = part_in(row[63:48], shift_q, zero_q);

  always_ff @(posedge clk) begin
    row_1 <= row_in;
    row_2 <= row_1;
    row_3 <= row_2;
  end

  // ---------------------------------------------------------------------------
  // Products of the unit's row copies
  // ---------------------------------------------------------------------------

  // Written as the stand-in writes them, so the solver shares each product
  // with the unit's. Operands, copies and signs are those of the sums below.
  function automatic logic signed [32:0] times(input logic [15:0] a, input logic [16:0] b);
    return $signed(a) * $signed(b);
  endfunction

  logic signed [32:0] first [12];
  logic signed [32:0] product [12];

  always_ff @(posedge clk) begin
    first[0]  <= times(dut.row_u[15:0],    coef_u_p[0]);
    first[1]  <= times(dut.row_s_i[47:32], coef_s_i[0]);
    first[2]  <= times(dut.row_s_q[63:48], coef_s_q[0]);
    first[3]  <= times(dut.row_u[31:16],   coef_u_p[1]);
    first[4]  <= times(dut.row_s_i[63:48], coef_s_i[1]);
    first[5]  <= times(dut.row_s_q[47:32], coef_s_q[1]);
    first[6]  <= times(dut.row_u[47:32],   coef_u_q[0]);
    first[7]  <= times(dut.row_s_i[15:0],  coef_s_i[2]);
    first[8]  <= times(dut.row_s_q[31:16], coef_s_q[2]);
    first[9]  <= times(dut.row_u[63:48],   coef_u_q[1]);
    first[10] <= times(dut.row_s_i[31:16], coef_s_i[3]);
    first[11] <= times(dut.row_s_q[15:0],  coef_s_q[3]);
    product   <= first;
  end

  // ---------------------------------------------------------------------------
  // Sums, rounding and saturation
  // ---------------------------------------------------------------------------

  // p_i' = p_i - u p_i - s_i q_i - s_q q_q and so on, in 34 bits
  function automatic logic signed [33:0] wide(input logic signed [32:0] value);
    return 34'(value);
  endfunction

  function automatic logic signed [33:0] shifted(input logic signed [15:0] value);
    return 34'(value) <<< 16;
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [33:0] sum);
    logic signed [33:0] quotient;
    quotient = (sum + 34'sd32768) >>> 16;
    if (quotient > 34'sd32767) return 16'h7FFF;
    if (quotient < -34'sd32768) return 16'h8000;
    return quotient[15:0];
  endfunction

  logic signed [33:0] sum [4];
  logic [63:0]        expected;

  always_ff @(posedge clk) begin
    sum[0] <= shifted(row_3[0]) - wide(product[0]) - wide(product[1]) - wide(product[2]);
`ifdef WRONG_SIGN
    sum[1] <= shifted(row_3[1]) - wide(product[3]) + wide(product[4]) + wide(product[5]);
`else
    sum[1] <= shifted(row_3[1]) - wide(product[3]) - wide(product[4]) + wide(product[5]);
`endif
    sum[2] <= shifted(row_3[2]) - wide(product[6]) + wide(product[7]) - wide(product[8]);
    sum[3] <= shifted(row_3[3]) - wide(product[9]) + wide(product[10]) + wide(product[11]);
    expected <= {round_saturate(sum[3]), round_saturate(sum[2]), round_saturate(sum[1]),
                 round_saturate(sum[0])};
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [2:0] age = 3'd0;

  always_ff @(posedge clk) begin
    if (age != 3'd6) begin
      age <= age + 3'd1;
    end
  end

  always_comb begin
    if (age >= 3'd1) begin
      assert (dut.row_u == {row_1[3], row_1[2], row_1[1], row_1[0]});
      assert (dut.row_s_i == dut.row_u && dut.row_s_q == dut.row_u);
    end
    if (age == 3'd6) begin
      assert (result == expected);
    end
  end

endmodule
