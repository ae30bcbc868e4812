// ===========================================================================
// lane_step.sv : frozen and mutant lane on the drain's terms
// ===========================================================================

module lane_step (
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

  bft_corr_lane #(.TAP(0)) u_frozen (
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

  bft_corr_lane_mut #(.TAP(0), .MUTANT(1'b1)) u_mutant (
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

  // Both lanes power up in one state, which the first cycle's reset then
  // acts on, as in the block.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      `include "couple_step.svh"
    end
  end

  // ---------------------------------------------------------------------------
  // Drain's terms (lane_env.sv)
  // ---------------------------------------------------------------------------

  logic       unwritten;
  logic [1:0] unwritten_steps;

  assign unwritten = u_frozen.spread_active & (u_frozen.spread_step == 2'd0) & (u_frozen.spread_slot == 2'd3)
                   & ~u_frozen.spread_write & ~frozen_full;

  always_ff @(posedge clk) begin
    if (!started || rst || clear) begin
      unwritten_steps <= '0;
    end else if (unwritten) begin
      unwritten_steps <= 2'd1;
    end else if (unwritten_steps != 2'd0) begin
      unwritten_steps <= unwritten_steps + 2'd1;
    end
  end

  always_comb begin
    if (started) begin
      assume (!(unwritten_steps == 2'd3 && !rst && !clear));
      assume (!rotate_bank || frozen_full);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank words written alike since the lanes last differed
  // ---------------------------------------------------------------------------

  logic       frozen_shift;
  logic       mutant_shift;
  logic [2:0] alike;

  assign frozen_shift = u_frozen.bank_write | rotate_bank;
  assign mutant_shift = u_mutant.bank_write | rotate_bank;

  always_ff @(posedge clk) begin
    if (!started) begin
      alike <= 3'd4;
    end else if (mutant_shift != frozen_shift || u_mutant.bank_write != u_frozen.bank_write) begin
      alike <= 3'd0;
    end else if (frozen_shift && alike != 3'd4) begin
      alike <= alike + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic mutant_only;

  assign mutant_only = u_frozen.spread_active & u_mutant.spread_write & ~u_frozen.spread_write;

  always_comb begin
    if (started) begin
      // outputs as the chain uses them
      assert (mutant_collision == frozen_collision);
      assert (mutant_full == frozen_full);
      assert (!rotate_bank || mutant_head == frozen_head);

      // invariants: every register outside the change is equal
      `include "equal_step.svh"
      assert (!u_frozen.spread_write || u_mutant.spread_write);
      assert (!mutant_only || u_frozen.spread_slot == 2'd3);
      assert (!mutant_only || u_frozen.spread_step == 2'd0 || unwritten_steps == u_frozen.spread_step);
      assert (alike <= 3'd4);
      assert (alike == 3'd4 || !frozen_full);
      assert (alike == 3'd4 || !(u_frozen.spread_active && u_frozen.spread_write)
              || alike >= 3'(u_frozen.spread_step));
      assert (alike < 3'd1 || u_mutant.bank[3] == u_frozen.bank[3]);
      assert (alike < 3'd2 || u_mutant.bank[2] == u_frozen.bank[2]);
      assert (alike < 3'd3 || u_mutant.bank[1] == u_frozen.bank[1]);
      assert (alike < 3'd4 || u_mutant.bank[0] == u_frozen.bank[0]);
    end
  end

endmodule
