// ============================================================================
// apply_sat_apply_tb.sv : apply unit against its rounded sums
// ============================================================================

module apply_sat_apply_tb;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Random rows and coefficients
  // --------------------------------------------------------------------------

  // Coefficients are those the angle unit can give: weights from 0 to
  // 2^16 - 1 and sines within +/-(2^16 - 1). Parts favour the extremes.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
  end

  function automatic logic [15:0] random_part();
    case ($urandom % 6)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'(($urandom % 3) - 1);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [16:0] random_weight();
    case ($urandom % 5)
      0: return 17'd0;
      1: return 17'hFFFF;
      default: return 17'($urandom % 65536);
    endcase
  endfunction

  function automatic logic [16:0] random_sine();
    logic [16:0] size;
    case ($urandom % 5)
      0: size = 17'hFFFF;
      1: size = 17'd0;
      default: size = 17'($urandom % 65536);
    endcase
    return $urandom % 2 ? -size : size;
  endfunction

  logic [63:0]      row;
  logic             scale;
  logic [3:0]       shift_p;
  logic [3:0]       shift_q;
  logic             zero_p;
  logic             zero_q;
  logic [1:0][16:0] coef_u_p;
  logic [1:0][16:0] coef_u_q;
  logic [3:0][16:0] coef_s_i;
  logic [3:0][16:0] coef_s_q;
  logic [63:0]      result;
  int               cycle = 0;

  always_ff @(posedge clk) begin
    cycle   <= cycle + 1;
    row     <= {random_part(), random_part(), random_part(), random_part()};
    scale   <= $urandom % 4 == 0;
    shift_p <= 4'($urandom);
    shift_q <= 4'($urandom);
    zero_p  <= $urandom % 8 == 0;
    zero_q  <= $urandom % 8 == 0;
    coef_u_p <= {2{random_weight()}};
    coef_u_q <= {2{random_weight()}};
    coef_s_i <= {4{random_sine()}};
    coef_s_q <= {4{random_sine()}};
  end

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

  // --------------------------------------------------------------------------
  // Expected result
  // --------------------------------------------------------------------------

  function automatic longint part_in(input logic [15:0] value, input logic scale_on, input logic [3:0] shift,
                                     input logic zero);
    logic [15:0] scaled;
    scaled = !scale_on ? value : (zero ? 16'd0 : value << shift);
    return longint'(signed'(scaled));
  endfunction

  function automatic logic [15:0] round_saturate(input longint sum);
    longint quotient;
    quotient = (sum + 32768) >>> 16;
    if (quotient > 32767) return 16'h7FFF;
    if (quotient < -32768) return 16'h8000;
    return 16'(quotient);
  endfunction

  // A row read in cycle t meets the coefficients of cycle t + 1, and its
  // result is out in cycle t + 5.
  logic [63:0] expected [6];
  longint      p_i, p_q, q_i, q_q, u_p, u_q, s_i, s_q;
  logic [63:0] row_before;
  logic        scale_before;
  logic [3:0]  shift_p_before;
  logic [3:0]  shift_q_before;
  logic        zero_p_before;
  logic        zero_q_before;
  int          mismatches = 0;
  int          saturated = 0;

  always @(negedge clk) begin
    p_i = part_in(row_before[15:0], scale_before, shift_p_before, zero_p_before);
    p_q = part_in(row_before[31:16], scale_before, shift_p_before, zero_p_before);
    q_i = part_in(row_before[47:32], scale_before, shift_q_before, zero_q_before);
    q_q = part_in(row_before[63:48], scale_before, shift_q_before, zero_q_before);
    u_p = longint'(signed'(coef_u_p[0]));
    u_q = longint'(signed'(coef_u_q[0]));
    s_i = longint'(signed'(coef_s_i[0]));
    s_q = longint'(signed'(coef_s_q[0]));
    for (int age = 5; age > 0; age--) begin
      expected[age] = expected[age - 1];
    end
`ifdef WRONG_SIGN
    expected[0] = {round_saturate((q_q <<< 16) - u_q * q_q + s_i * p_q + s_q * p_i),
                   round_saturate((q_i <<< 16) - u_q * q_i + s_i * p_i - s_q * p_q),
                   round_saturate((p_q <<< 16) - u_p * p_q - s_i * q_q - s_q * q_i),
                   round_saturate((p_i <<< 16) - u_p * p_i - s_i * q_i - s_q * q_q)};
`else
    expected[0] = {round_saturate((q_q <<< 16) - u_q * q_q + s_i * p_q + s_q * p_i),
                   round_saturate((q_i <<< 16) - u_q * q_i + s_i * p_i - s_q * p_q),
                   round_saturate((p_q <<< 16) - u_p * p_q - s_i * q_q + s_q * q_i),
                   round_saturate((p_i <<< 16) - u_p * p_i - s_i * q_i - s_q * q_q)};
`endif
    row_before     = row;
    scale_before   = scale;
    shift_p_before = shift_p;
    shift_q_before = shift_q;
    zero_p_before  = zero_p;
    zero_q_before  = zero_q;
    if (cycle >= 8) begin
      if (result !== expected[4]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("apply_sat_apply_tb: cycle %0d result %h, expected %h", cycle, result, expected[4]);
        end
      end
      for (int index = 0; index < 4; index++) begin
        saturated += int'(result[16 * index +: 16] == 16'h7FFF);
      end
    end
    if (cycle == cycles + 8) begin
      $display("apply_sat_apply_tb: %0d rows, %0d mismatches, %0d parts at 32767", cycles, mismatches, saturated);
      $finish;
    end
  end

endmodule
