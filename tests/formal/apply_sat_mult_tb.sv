// ============================================================================
// apply_sat_mult_tb.sv : SVD multipliers and squares against exact values
// ============================================================================

module apply_sat_mult_tb;

  // the apply unit's 16 by 17-bit signed multiplier, with ANGLE the angle
  // unit's 18 by 17-bit unsigned one, with SQUARE its 16-bit unsigned square
`ifdef ANGLE
  localparam int A_WIDTH = 18;
  localparam int B_WIDTH = 17;
  localparam bit SIGNED  = 1'b0;
  localparam bit SQUARE  = 1'b0;
`elsif SQUARE
  localparam int A_WIDTH = 16;
  localparam int B_WIDTH = 1;
  localparam bit SIGNED  = 1'b0;
  localparam bit SQUARE  = 1'b1;
`else
  localparam int A_WIDTH = 16;
  localparam int B_WIDTH = 17;
  localparam bit SIGNED  = 1'b1;
  localparam bit SQUARE  = 1'b0;
`endif
  localparam int WIDTH   = A_WIDTH + B_WIDTH;
  localparam int RESULT  = SQUARE ? 2 * A_WIDTH : WIDTH;
  localparam int LANES   = 32;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // +part=N of +parts=M: words N * 2^WIDTH / M to (N + 1) * 2^WIDTH / M - 1,
  // a word holding a in its low A_WIDTH bits and b above
  longint first;
  longint last;
  longint base;
  int     part;
  int     parts;

  initial begin
    if (!$value$plusargs("part=%d", part) || !$value$plusargs("parts=%d", parts)) begin
      part  = 0;
      parts = 1;
    end
    first = (longint'(1) << WIDTH) / parts * part;
    last  = (longint'(1) << WIDTH) / parts * (part + 1) - 1;
    base  = first;
  end

  logic [LANES-1:0][A_WIDTH-1:0] a;
  logic [LANES-1:0][B_WIDTH-1:0] b;
  logic [LANES-1:0][RESULT-1:0]  product;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      a[lane] = A_WIDTH'(base + lane);
      b[lane] = B_WIDTH'((base + lane) >> A_WIDTH);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (SQUARE) begin : g_square
      bft_svd_square #(.WIDTH(A_WIDTH), .SIGNED(SIGNED)) u_square (
        .clk     (clk),
        .a       (a[lane]),
        .product (product[lane])
      );
    end else begin : g_mult
      bft_svd_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .A_SIGNED(SIGNED), .B_SIGNED(SIGNED)) u_mult (
        .clk     (clk),
        .a       (a[lane]),
        .b       (b[lane]),
        .product (product[lane])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Check, two cycles after the operands
  // --------------------------------------------------------------------------

  longint             checked = 0;
  longint             mismatches = 0;
  longint             older;
  longint             old;
  longint             word;
  longint             expected;
  logic [A_WIDTH-1:0] a_value;
  logic [B_WIDTH-1:0] b_value;
  longint             a_wide;
  longint             b_wide;
  int                 cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    older <= old;
    old   <= base;
    if (cycle >= 2 && older <= last) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word     = older + lane;
        a_value  = A_WIDTH'(word);
        b_value  = B_WIDTH'(word >> A_WIDTH);
        a_wide   = SIGNED ? longint'(signed'(a_value)) : longint'(a_value);
        b_wide   = SIGNED ? longint'(signed'(b_value)) : longint'(b_value);
`ifdef WRONG_SIGN
        a_wide   = SQUARE ? longint'(signed'(a_value)) : a_wide;
        b_wide   = SIGNED ? longint'(b_value) : longint'(signed'(b_value));
`endif
        expected = SQUARE ? a_wide * a_wide : a_wide * b_wide;
        checked++;
        if (product[lane] != RESULT'(expected)) begin
          mismatches++;
        end
      end
    end
    if (base <= last) begin
      base <= base + LANES;
    end else if (cycle >= 2 && older > last) begin
      $display("apply_sat_mult_tb: %0d products, %0d mismatches", checked, mismatches);
      $finish;
    end
  end

endmodule
