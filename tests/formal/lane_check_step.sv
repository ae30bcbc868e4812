// ===========================================================================
// lane_check_step.sv : frozen and mutant lane 1 after a collision
// ===========================================================================

module lane_check_step (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        word_valid,
  input  logic        begin_run,
  input  logic [8:0]  pairs,
  input  logic [1:0]  phase,
  input  logic [63:0] word,
  input  logic [47:0] word_last,
  input  logic        release_bank,
  input  logic        rotate_bank
);

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [33:0] frozen_head;
  logic        frozen_full;
  logic        frozen_collision;
  logic [33:0] mutant_head;
  logic        mutant_full;
  logic        mutant_collision;

  bft_corr_lane #(.TAP(1)) u_frozen (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .clear        (clear),
    .word_valid   (word_valid),
    .begin_run    (begin_run),
    .pairs        (pairs),
    .phase        (phase),
    .word         (word),
    .word_last    (word_last),
    .release_bank (release_bank),
    .rotate_bank  (rotate_bank),
    .bank_head    (frozen_head),
    .entry_full   (frozen_full),
    .collision    (frozen_collision)
  );

  bft_corr_lane_mut #(.TAP(1), .MUTANT(1'b1)) u_mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .clear        (clear),
    .word_valid   (word_valid),
    .begin_run    (begin_run),
    .pairs        (pairs),
    .phase        (phase),
    .word         (word),
    .word_last    (word_last),
    .release_bank (release_bank),
    .rotate_bank  (rotate_bank),
    .bank_head    (mutant_head),
    .entry_full   (mutant_full),
    .collision    (mutant_collision)
  );

  // ---------------------------------------------------------------------------
  // Power-up and reset
  // ---------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      `include "lane_couple.svh"
    end
  end

  // ---------------------------------------------------------------------------
  // Chain's terms (lane_chain_env.sv)
  // ---------------------------------------------------------------------------

  // A collision outside a reset or clear is followed by a clear, and the
  // drain rotates the bank only while the entry is full. FREE_HIT and
  // FREE_ROTATE drop them for the wrong inputs of lane_proof.sby.
  logic hit;

  always_ff @(posedge clk) begin
    hit <= started & frozen_collision & ~rst & ~clear;
  end

  always_comb begin
    if (started) begin
      `ifndef FREE_HIT
      assume (!hit || rst || clear);
      `endif
      `ifndef FREE_ROTATE
      assume (!rotate_bank || frozen_full);
      `endif
    end
  end

  // ---------------------------------------------------------------------------
  // Bank words written alike since the lanes last differed
  // ---------------------------------------------------------------------------

  // A rotation of a bank that is not wholly equal moves an unequal head word
  // to the tail, so it starts the count again.

  logic       frozen_shift;
  logic       mutant_shift;
  logic [2:0] alike;

  assign frozen_shift = u_frozen.bank_write | rotate_bank;
  assign mutant_shift = u_mutant.bank_write | rotate_bank;

  always_ff @(posedge clk) begin
    if (mutant_shift != frozen_shift || u_mutant.bank_write != u_frozen.bank_write) begin
      alike <= 3'd0;
    end else if (!started) begin
      alike <= 3'd4;
    end else if (frozen_shift && alike != 3'd4) begin
      alike <= (rotate_bank && !u_frozen.bank_write) ? 3'd0 : alike + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      // outputs as the chain uses them: a collision of the frozen lane alone
      // is carried by lane 0 or falls in a clear (lane_chain_env.sv)
      assert (mutant_collision == frozen_collision || frozen_collision);
      assert (mutant_full == frozen_full);
      assert (!rotate_bank || hit || mutant_head == frozen_head);

      // invariants: every register outside the change is equal
      `include "lane_equal.svh"
      assert (!u_frozen.spread_active || hit || u_mutant.spread_write == u_frozen.spread_write);
      assert (!u_frozen.spread_active || !u_mutant.spread_write || u_frozen.spread_slot == 2'd3);
      assert (alike <= 3'd4);
      assert (alike == 3'd4 || !frozen_full || hit);
      assert (alike == 3'd4 || !(u_frozen.spread_active && u_frozen.spread_write)
              || alike >= 3'(u_frozen.spread_step));
      assert (alike < 3'd1 || u_mutant.bank[3] == u_frozen.bank[3]);
      assert (alike < 3'd2 || u_mutant.bank[2] == u_frozen.bank[2]);
      assert (alike < 3'd3 || u_mutant.bank[1] == u_frozen.bank[1]);
      assert (alike < 3'd4 || u_mutant.bank[0] == u_frozen.bank[0]);
    end
  end

endmodule
