// ===========================================================================
// lane_miter.sv : mutant lane beside lane 0 of chain 3
// ===========================================================================

module lane_miter #(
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
  input  logic [1:0]   scale
);

  // ---------------------------------------------------------------------------
  // Power-up and reset
  // ---------------------------------------------------------------------------

  // The mutant lane powers up in the state of the frozen lane, which is then
  // reset with the rest of the block.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // lane_equiv.ys proves every register of the two lanes equal in every
  // cycle except spread_write, bank and entry_full, and slot_real, which the
  // mutant lane does not read. Those equalities are given here, so only the
  // registers of the change are left to the proof.
  always_comb begin
    if (!started) begin
      assume (rst);
      `include "couple_lane.svh"
    end else begin
      `include "equal_lane.svh"
    end
  end

  // ---------------------------------------------------------------------------
  // Frozen correlator and tap select
  // ---------------------------------------------------------------------------

  logic         field_active;
  logic         field_abort;
  logic         drain_ready;
  logic [7:0]   drain_pair;
  logic         drain_last;
  logic [135:0] drain_data;
  logic         drain_flush;
  logic [2:0]   drain_tap;
  logic         drain_shift;
  logic         drain_release;
  logic         drain_done;
  logic [511:0] mat_data;
  logic [31:0]  mat_norm;
  logic [7:0]   mat_pair;
  logic         mat_valid;
  logic         field_done;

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

  bft_tapsel #(.TAPS(TAPS)) u_tapsel (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scale         (scale),
    .drain_ready   (drain_ready),
    .drain_pair    (drain_pair),
    .drain_last    (drain_last),
    .drain_tap     (drain_tap),
    .drain_shift   (drain_shift),
    .drain_data    (drain_data),
    .drain_release (drain_release),
    .drain_done    (drain_done),
    .drain_flush   (drain_flush),
    .mat_valid     (mat_valid),
    .mat_pair      (mat_pair),
    .mat_data      (mat_data),
    .mat_norm      (mat_norm),
    .field_done    (field_done)
  );

  // ---------------------------------------------------------------------------
  // Mutant lane
  // ---------------------------------------------------------------------------

  // The mutant lane takes the inputs of the frozen lane. While the checks
  // below hold, the rest of the mutant block matches the frozen block, so
  // these are the inputs that its own lane would take.
  logic [33:0] bank_head;
  logic        entry_full;
  logic        collision;

  bft_corr_lane_mut #(.TAP(0), .MUTANT(1'b1)) u_mutant (
    .clk          (clk),
    .rst          (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.rst),
    .scan_en      (1'b0),
    .clear        (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.clear),
    .word_valid   (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.word_valid),
    .begin_run    (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.begin_run),
    .pairs        (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.pairs),
    .phase        (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.phase),
    .word         (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.word),
    .word_last    (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.word_last),
    .release_bank (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.release_bank),
    .rotate_bank  (u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.rotate_bank),
    .bank_head    (bank_head),
    .entry_full   (entry_full),
    .collision    (collision)
  );

  // ---------------------------------------------------------------------------
  // Lane output checks
  // ---------------------------------------------------------------------------

  // Each lane output is compared in the cycles in which the chain uses it:
  // the collision always, the full flag for the chain's complete flag, and
  // the head word when the drain register of chain 3 takes tap 0.
  logic        frozen_collision;
  logic        frozen_full;
  logic [33:0] frozen_head;
  logic        other_full;
  logic        head_taken;

  assign frozen_collision = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.collision;
  assign frozen_full      = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.entry_full;
  assign frozen_head      = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.bank_head;
  assign other_full       = &u_frozen.g_chain[3].u_chain.full[TAPS-1:1];
  assign head_taken       = u_frozen.g_chain[3].u_chain.drain_shift
                          & (u_frozen.g_chain[3].u_chain.drain_tap == 3'd0);

  always_comb begin
    if (started) begin
      assert (collision == frozen_collision);
      assert (!other_full || entry_full == frozen_full);
      assert (!head_taken || bank_head == frozen_head);
    end
  end

endmodule
