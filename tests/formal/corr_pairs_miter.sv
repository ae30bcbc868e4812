// ===========================================================================
// corr_pairs_miter.sv : mutant chain beside chain 2 of the correlator
// ===========================================================================

module corr_pairs_miter #(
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

  // The mutant chain powers up in the state of the frozen chain, which is
  // then reset with the rest of the correlator.
  logic       started = 1'b0;
  logic       rst_past;
  logic       start_past;
  logic [8:0] pairs_past;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    rst_past   <= rst;
    start_past <= field_start;
    pairs_past <= field_pairs;
  end

  // The control unit loads field_pairs only with field_start, apart from the
  // cycle after a reset. ctrl_pairs.sby proves this on the control unit.
  always_comb begin
    if (!started) begin
      assume (rst);
      `include "couple_chain.svh"
    end else if (!rst_past && field_pairs != pairs_past) begin
      assume (field_start);
    end
  end

  // ---------------------------------------------------------------------------
  // Frozen correlator
  // ---------------------------------------------------------------------------

  logic         field_active;
  logic         field_abort;
  logic         drain_ready;
  logic [7:0]   drain_pair;
  logic         drain_last;
  logic [135:0] drain_data;
  logic         drain_flush;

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
    .field_active  (field_active),
    .field_abort   (field_abort),
    .drain_ready   (drain_ready),
    .drain_pair    (drain_pair),
    .drain_last    (drain_last),
    .drain_tap     (drain_tap),
    .drain_shift   (drain_shift),
    .drain_data    (drain_data),
    .drain_release (drain_release),
    .drain_done    (drain_done),
    .drain_flush   (drain_flush)
  );

  // ---------------------------------------------------------------------------
  // Mutant chain
  // ---------------------------------------------------------------------------

  // The mutant chain takes the inputs of the frozen chain 2. While its
  // outputs match, the rest of the mutant correlator matches the frozen one,
  // so these are the inputs that its own chain would take.
  logic [33:0] drain_entry;
  logic        complete;
  logic        collision;

  bft_corr_chain_mut #(.TAPS(TAPS), .MUTANT(1'b1)) u_mutant (
    .clk          (clk),
    .rst          (u_frozen.g_chain[2].u_chain.rst),
    .scan_en      (1'b0),
    .start        (u_frozen.g_chain[2].u_chain.start),
    .clear        (u_frozen.g_chain[2].u_chain.clear),
    .active       (u_frozen.g_chain[2].u_chain.active),
    .start_word   (u_frozen.g_chain[2].u_chain.start_word),
    .start_phase  (u_frozen.g_chain[2].u_chain.start_phase),
    .start_first  (u_frozen.g_chain[2].u_chain.start_first),
    .pairs        (u_frozen.g_chain[2].u_chain.pairs),
    .word_valid   (u_frozen.g_chain[2].u_chain.word_valid),
    .word_data    (u_frozen.g_chain[2].u_chain.word_data),
    .drain_tap    (u_frozen.g_chain[2].u_chain.drain_tap),
    .drain_shift  (u_frozen.g_chain[2].u_chain.drain_shift),
    .release_bank (u_frozen.g_chain[2].u_chain.release_bank),
    .drain_entry  (drain_entry),
    .complete     (complete),
    .collision    (collision)
  );

  // ---------------------------------------------------------------------------
  // Chain output checks
  // ---------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (drain_entry == u_frozen.g_chain[2].u_chain.drain_entry);
      assert (complete == u_frozen.g_chain[2].u_chain.complete);
      assert (collision == u_frozen.g_chain[2].u_chain.collision);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for induction
  // ---------------------------------------------------------------------------

  // The mutant's pairs_held is the last cycle's field_pairs unless that
  // cycle started a field or reset. The frozen one equals it while a field
  // is active. The two differ only while the chain's lanes are stopped, and
  // the real flags computed then are never taken.
  always_comb begin
    if (started) begin
      assert (rst_past || start_past || u_mutant.pairs_held == pairs_past);
      assert (!field_active || u_frozen.g_chain[2].u_chain.pairs_held == pairs_past);
      assert (!rst_past || !field_active);
      assert ((field_active && !start_past) || !u_mutant.g_lane[0].u_lane.running);
      assert ((field_active && !start_past) || !u_mutant.g_lane[1].u_lane.running);
      assert (!u_mutant.g_lane[0].u_lane.sum_valid
              || u_mutant.g_lane[0].u_lane.sum_real == u_frozen.g_chain[2].u_chain.g_lane[0].u_lane.sum_real);
      assert (!u_mutant.g_lane[1].u_lane.sum_valid
              || u_mutant.g_lane[1].u_lane.sum_real == u_frozen.g_chain[2].u_chain.g_lane[1].u_lane.sum_real);
      assert (!u_mutant.g_lane[0].u_lane.slot_valid
              || u_mutant.g_lane[0].u_lane.slot_real == u_frozen.g_chain[2].u_chain.g_lane[0].u_lane.slot_real);
      assert (!u_mutant.g_lane[1].u_lane.slot_valid
              || u_mutant.g_lane[1].u_lane.slot_real == u_frozen.g_chain[2].u_chain.g_lane[1].u_lane.slot_real);
      `include "equal_chain.svh"
    end
  end

endmodule
