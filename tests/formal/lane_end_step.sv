// ===========================================================================
// lane_end_step.sv : frozen and mutant lane past the run's end
// ===========================================================================

`ifndef END_LIMIT
`define END_LIMIT 4
`endif

module lane_end_step (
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

  // The lane begins once between two resets or clears, and a reset or clear
  // follows the end of the frozen lane's run within END_LIMIT cycles.
  // FREE_BEGIN and FREE_END drop them for the wrong inputs of lane_proof.sby.
  logic       restart;
  logic       began;
  logic [3:0] ended;

  assign restart = rst | clear;

  always_ff @(posedge clk) begin
    if (restart) begin
      began <= 1'b0;
    end else if (u_frozen.take & begin_run) begin
      began <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!started || restart) begin
      ended <= '0;
    end else if (began && !u_frozen.running && ended != 4'd15) begin
      ended <= ended + 4'd1;
    end
  end

  always_comb begin
    if (started) begin
      `ifndef FREE_BEGIN
      assume (!begin_run || !began);
      `endif
      `ifndef FREE_END
      assume (ended <= 4'(`END_LIMIT));
      `endif
    end
  end

  // ---------------------------------------------------------------------------
  // Word positions
  // ---------------------------------------------------------------------------

  logic [15:0] frozen_count;
  logic [15:0] mutant_count;
  logic [15:0] mutant_at_sum;
  logic [15:0] mutant_at_slot;
  logic        frozen_next_first;

  assign frozen_count   = u_frozen.count;
  assign mutant_count   = u_mutant.count;
  assign mutant_at_sum  = mutant_count - 16'd1;
  assign mutant_at_slot = mutant_count - 16'd1 - 16'(u_mutant.sum_valid);

  // the next group to reach the slot stage starts a slot
  assign frozen_next_first = (u_frozen.slot_valid & u_frozen.slot_first)
                           | (u_frozen.sum_valid & (u_frozen.sum_chip_group == 5'd0))
                           | (~u_frozen.slot_valid & ~u_frozen.sum_valid & (frozen_count[4:0] == 5'd0));

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      // outputs as the chain uses them
      assert (mutant_collision == frozen_collision);
      assert (mutant_full == frozen_full);
      assert (!rotate_bank || mutant_head == frozen_head);

      // despreading, holding bank and entry equal in every cycle
      `include "lane_equal.svh"

      // the counter and sums equal while the frozen lane runs
      assert (!u_frozen.running || began);
      assert (!u_frozen.running || (u_mutant.running && mutant_count == frozen_count));
      assert (!u_frozen.sum_valid || (u_mutant.sum_valid && u_mutant.sum_chip_group == u_frozen.sum_chip_group
                                      && u_mutant.sum_slot == u_frozen.sum_slot
                                      && u_mutant.sum_real == u_frozen.sum_real));
      assert (!u_frozen.slot_valid || (u_mutant.slot_valid && u_mutant.slot_first == u_frozen.slot_first
                                       && u_mutant.slot_last == u_frozen.slot_last
                                       && u_mutant.slot_index == u_frozen.slot_index
                                       && u_mutant.slot_real == u_frozen.slot_real
                                       && u_mutant.group_sum_i == u_frozen.group_sum_i
                                       && u_mutant.group_sum_q == u_frozen.group_sum_q));
      assert (!(u_frozen.slot_valid && !u_frozen.slot_first)
              || (u_mutant.slot_sum_i == u_frozen.slot_sum_i && u_mutant.slot_sum_q == u_frozen.slot_sum_q));
      assert (!(u_frozen.running || u_frozen.sum_valid || u_frozen.slot_valid) || frozen_next_first
              || (u_mutant.slot_sum_i == u_frozen.slot_sum_i && u_mutant.slot_sum_q == u_frozen.slot_sum_q));

      // past the frozen lane's end the mutant lane is at most ended words
      // into the next subfield, so far from a slot's last group
      assert (!(began && !u_frozen.running) || frozen_count[6:0] == 7'd0);
      assert (!(u_mutant.running && !u_frozen.running)
              || (began && mutant_count[15:7] == frozen_count[15:7] && mutant_count[6:0] <= 7'(ended)));
      assert (!u_mutant.sum_valid || u_frozen.sum_valid
              || (u_mutant.sum_chip_group == mutant_at_sum[4:0] && u_mutant.sum_slot == mutant_at_sum[6:5]
                  && !u_frozen.running && began && mutant_count[15:7] == frozen_count[15:7]
                  && mutant_count[6:0] != 7'd0 && mutant_count[6:0] <= 7'(ended)));
      assert (!u_mutant.slot_valid || u_frozen.slot_valid
              || (!u_mutant.slot_last && u_mutant.slot_index == mutant_at_slot[6:5]
                  && !u_frozen.running && began && mutant_count[15:7] == frozen_count[15:7]
                  && mutant_count[6:0] > 7'(u_mutant.sum_valid) && mutant_count[6:0] <= 7'(ended)));
    end
  end

endmodule
