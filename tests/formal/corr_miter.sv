// ===========================================================================
// corr_miter.sv : drain_last of the frozen and mutant correlators
// ===========================================================================

module corr_miter #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   word_valid,
  input  logic [255:0] word_data,
  input  logic         field_start,
  input  logic [15:0]  field_delay,
  input  logic [8:0]   field_pairs,
  input  logic         sample_rst,
  input  logic [3:0]   overflow,
  input  logic [2:0]   drain_tap,
  input  logic         drain_shift,
  input  logic         drain_release,
  input  logic         drain_done
);

  // ---------------------------------------------------------------------------
  // Power-up and reset
  // ---------------------------------------------------------------------------

  // Both copies power up in the same state, which is then reset.
  logic       started = 1'b0;
  logic       rst_past;
  logic [8:0] pairs_past;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    rst_past   <= rst;
    pairs_past <= field_pairs;
  end

  // The control unit loads field_pairs only with field_start, apart from the
  // cycle after a reset. ctrl_pairs.sby proves this on the control unit.
  always_comb begin
    if (!started) begin
      assume (rst);
      `include "couple_corr.svh"
    end else if (!rst_past && field_pairs != pairs_past) begin
      assume (field_start);
    end
  end

  // ---------------------------------------------------------------------------
  // Frozen and mutant correlators
  // ---------------------------------------------------------------------------

  logic         field_active  [2];
  logic         field_abort   [2];
  logic         drain_ready   [2];
  logic [7:0]   drain_pair    [2];
  logic         drain_last    [2];
  logic [135:0] drain_data    [2];
  logic         drain_flush   [2];

  bft_corr #(.TAPS(TAPS)) u_frozen (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .field_start   (field_start),
    .field_delay   (field_delay),
    .field_pairs   (field_pairs),
    .sample_rst    (sample_rst),
    .overflow      (overflow),
    .field_active  (field_active[0]),
    .field_abort   (field_abort[0]),
    .drain_ready   (drain_ready[0]),
    .drain_pair    (drain_pair[0]),
    .drain_last    (drain_last[0]),
    .drain_tap     (drain_tap),
    .drain_shift   (drain_shift),
    .drain_data    (drain_data[0]),
    .drain_release (drain_release),
    .drain_done    (drain_done),
    .drain_flush   (drain_flush[0])
  );

  bft_corr_mut #(.TAPS(TAPS)) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .field_start   (field_start),
    .field_delay   (field_delay),
    .field_pairs   (field_pairs),
    .sample_rst    (sample_rst),
    .overflow      (overflow),
    .field_active  (field_active[1]),
    .field_abort   (field_abort[1]),
    .drain_ready   (drain_ready[1]),
    .drain_pair    (drain_pair[1]),
    .drain_last    (drain_last[1]),
    .drain_tap     (drain_tap),
    .drain_shift   (drain_shift),
    .drain_data    (drain_data[1]),
    .drain_release (drain_release),
    .drain_done    (drain_done),
    .drain_flush   (drain_flush[1])
  );

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  // corr_equiv.ys proves every other output equal, drain_pair among them.
  // The tap select takes drain_last only with drain_ready.
  always_comb begin
    if (started) begin
      assume (drain_pair[0] == drain_pair[1]);
      assert (!drain_ready[0] || drain_last[0] == drain_last[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for induction
  // ---------------------------------------------------------------------------

  // The mutant's pairs_held is the last cycle's field_pairs. The frozen one
  // equals it while a field is active.
  always_comb begin
    if (started) begin
      assert (u_mutant.pairs_held == (rst_past ? 9'd0 : pairs_past));
      assert (!field_active[0] || u_frozen.pairs_held == pairs_past);
    end
  end

endmodule
