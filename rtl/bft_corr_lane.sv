// ===========================================================================
// bft_corr_lane.sv : one chain and tap of the correlator
// ===========================================================================

module bft_corr_lane #(
  parameter int TAP = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        word_valid,
  input  logic        begin_run,
  input  logic [8:0]  pairs,
  input  logic [1:0]  phase,
  input  logic [63:0] word,
  input  logic [47:0] word_last,

  input  logic        release_bank,
  input  logic        rotate_bank,
  output logic [33:0] bank_head,
  output logic        entry_full,
  output logic        collision
);

  // Ga, chip 0 in bit 127; a set bit is a chip of -1
  localparam logic [127:0] GA_CHIPS = 128'h6af365fc950c65fc950c9a03950c65fc;

  // ---------------------------------------------------------------------------
  // Group counter
  // ---------------------------------------------------------------------------

  logic        running;
  logic [15:0] count;
  logic [6:0]  group;
  logic        take;
  logic        count_end;
  logic        run_end;

  // A clear resets every control flop of the lane, so take leaves it out and
  // stays off the clear fan-out. The next count only selects on begin_run.
  assign take      = word_valid & (running | begin_run);
  assign group     = begin_run ? 7'd0 : count[6:0];
  assign count_end = (count[15:7] == pairs) & (count[6:0] == 7'h7f);
  assign run_end   = ~begin_run & count_end;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      running <= 1'b0;
    end else if (take) begin
      running <= ~run_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      count <= begin_run ? 16'd1 : count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Group sum
  // ---------------------------------------------------------------------------

  logic        sum_valid;
  logic [4:0]  sum_chip_group;
  logic [1:0]  sum_slot;
  logic        sum_real;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    sum_chip_group <= group[4:0];
    sum_slot       <= group[6:5];
    sum_real       <= begin_run | (count[15:7] != pairs);
  end

  // window of seven samples, the latest word's samples in 3 to 6
  logic [1:0]        select;
  logic signed [7:0] window_i [7];
  logic signed [7:0] window_q [7];
  logic [3:0]        chips;
  logic signed [10:0] group_i;
  logic signed [10:0] group_q;

  assign select = phase + 2'(TAP);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      window_i[j] = word_last[16 * j +: 8];
      window_q[j] = word_last[16 * j + 8 +: 8];
    end
    for (int j = 0; j < 4; j++) begin
      window_i[j + 3] = word[16 * j +: 8];
      window_q[j + 3] = word[16 * j + 8 +: 8];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      chips[j] = GA_CHIPS[127 - 4 * sum_chip_group - j];
    end
  end

  always_comb begin
    group_i = '0;
    group_q = '0;
    for (int j = 0; j < 4; j++) begin
      if (chips[j]) begin
        group_i = group_i - 11'(window_i[32'(select) + j]);
        group_q = group_q - 11'(window_q[32'(select) + j]);
      end else begin
        group_i = group_i + 11'(window_i[32'(select) + j]);
        group_q = group_q + 11'(window_q[32'(select) + j]);
      end
    end
  end

  logic               sum_gclk;
  logic signed [10:0] group_sum_i;
  logic signed [10:0] group_sum_q;

  bft_clock_gate u_sum_gate (.clk(clk), .enable(sum_valid), .scan_en(scan_en), .gclk(sum_gclk));

  always_ff @(posedge sum_gclk) begin
    group_sum_i <= group_i;
    group_sum_q <= group_q;
  end

  // ---------------------------------------------------------------------------
  // Slot sum
  // ---------------------------------------------------------------------------

  logic        slot_valid;
  logic        slot_first;
  logic        slot_last;
  logic [1:0]  slot_index;
  logic        slot_real;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_first <= sum_chip_group == 5'd0;
    slot_last  <= sum_chip_group == 5'd31;
    slot_index <= sum_slot;
    slot_real  <= sum_real;
  end

  logic               slot_gclk;
  logic               hold_gclk;
  logic signed [14:0] slot_sum_i;
  logic signed [14:0] slot_sum_q;
  logic signed [14:0] slot_next_i;
  logic signed [14:0] slot_next_q;
  logic signed [14:0] hold_i;
  logic signed [14:0] hold_q;

  assign slot_next_i = (slot_first ? 15'sd0 : slot_sum_i) + 15'(group_sum_i);
  assign slot_next_q = (slot_first ? 15'sd0 : slot_sum_q) + 15'(group_sum_q);

  bft_clock_gate u_slot_gate (.clk(clk), .enable(slot_valid),             .scan_en(scan_en), .gclk(slot_gclk));
  bft_clock_gate u_hold_gate (.clk(clk), .enable(slot_valid & slot_last), .scan_en(scan_en), .gclk(hold_gclk));

  always_ff @(posedge slot_gclk) begin
    slot_sum_i <= slot_next_i;
    slot_sum_q <= slot_next_q;
  end

  always_ff @(posedge hold_gclk) begin
    hold_i <= slot_next_i;
    hold_q <= slot_next_q;
  end

  // ---------------------------------------------------------------------------
  // Despreading
  // ---------------------------------------------------------------------------

  logic       spread_active;
  logic [1:0] spread_step;
  logic [1:0] spread_slot;
  logic       spread_write;
  logic       spread_check;
  logic       bank_write;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      spread_active <= 1'b0;
      spread_step   <= '0;
    end else if (slot_valid & slot_last) begin
      spread_active <= 1'b1;
      spread_step   <= '0;
    end else if (spread_active) begin
      spread_active <= spread_step != 2'd3;
      spread_step   <= spread_step + 2'd1;
    end
  end

  // A slot-3 result is written only if the bank entry is free when the
  // despreading starts. Otherwise the lane reports a collision and the write
  // is dropped for all four steps.
  assign spread_check = spread_active & (spread_step == 2'd0) & (spread_slot == 2'd3);
  assign collision    = spread_check & entry_full;
  assign bank_write   = spread_active & spread_write & ~collision;

  always_ff @(posedge clk) begin
    if (slot_valid & slot_last) begin
      spread_slot  <= slot_index;
      spread_write <= slot_real & (slot_index == 2'd3);
    end else if (collision) begin
      spread_write <= 1'b0;
    end
  end

  logic               negate;
  logic               accumulate_gclk;
  logic signed [16:0] accumulator_i [4];
  logic signed [16:0] accumulator_q [4];
  logic signed [16:0] base_i;
  logic signed [16:0] base_q;
  logic signed [16:0] spread_i;
  logic signed [16:0] spread_q;

  assign negate   = ^(spread_step & spread_slot);
  assign base_i   = (spread_slot == 2'd0) ? 17'sd0 : accumulator_i[0];
  assign base_q   = (spread_slot == 2'd0) ? 17'sd0 : accumulator_q[0];
  assign spread_i = negate ? base_i - 17'(hold_i) : base_i + 17'(hold_i);
  assign spread_q = negate ? base_q - 17'(hold_q) : base_q + 17'(hold_q);

  bft_clock_gate u_accumulate_gate (.clk(clk), .enable(spread_active), .scan_en(scan_en), .gclk(accumulate_gclk));

  always_ff @(posedge accumulate_gclk) begin
    for (int t = 0; t < 3; t++) begin
      accumulator_i[t] <= accumulator_i[t + 1];
      accumulator_q[t] <= accumulator_q[t + 1];
    end
    accumulator_i[3] <= spread_i;
    accumulator_q[3] <= spread_q;
  end

  // ---------------------------------------------------------------------------
  // Holding bank entry
  // ---------------------------------------------------------------------------

  logic        bank_gclk;
  logic [33:0] bank [4];

  bft_clock_gate u_bank_gate (.clk(clk), .enable(bank_write | rotate_bank), .scan_en(scan_en), .gclk(bank_gclk));

  always_ff @(posedge bank_gclk) begin
    for (int t = 0; t < 3; t++) begin
      bank[t] <= bank[t + 1];
    end
    bank[3] <= bank_write ? {spread_q, spread_i} : bank[0];
  end

  assign bank_head = bank[0];

  always_ff @(posedge clk) begin
    if (rst | clear | release_bank) begin
      entry_full <= 1'b0;
    end else if (bank_write & (spread_step == 2'd3)) begin
      entry_full <= 1'b1;
    end
  end

endmodule
