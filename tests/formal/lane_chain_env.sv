// ===========================================================================
// lane_chain_env.sv : lane 1 against lane 0 in the frozen correlator
// ===========================================================================

// CHAIN picks the chain. END_LIMIT, SWAP_LANES and FREE_PAIRS make the wrong
// inputs of lane_proof.sby.
`ifndef CHAIN
`define CHAIN 0
`endif

`ifndef END_LIMIT
`define END_LIMIT 4
`endif

`define CHAIN_UNIT u_frozen.g_chain[`CHAIN].u_chain
`define LANE0 u_frozen.g_chain[`CHAIN].u_chain.g_lane[0]
`define LANE1 u_frozen.g_chain[`CHAIN].u_chain.g_lane[1]

module lane_chain_env #(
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

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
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
  // Field rules
  // ---------------------------------------------------------------------------

  // The control unit starts a field only with 1 to 256 pairs (m93_proof.sby,
  // task ctrl_start)
  always_comb begin
    if (field_start) begin
      `ifndef FREE_PAIRS
      assume (field_pairs != 9'd0 && field_pairs <= 9'd256);
      `endif
    end
  end

  // ---------------------------------------------------------------------------
  // Tap select
  // ---------------------------------------------------------------------------

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] SCAN   = 3'd1;
  localparam logic [2:0] WAIT   = 3'd2;
  localparam logic [2:0] LOAD   = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  logic [2:0] state;
  logic [1:0] issue_step;
  logic       issue_load;
  logic       data_valid;
  logic       data_load;
  logic [1:0] data_step;
  logic       valid_held;
  logic       done_held;
  logic       drain_busy;
  logic       window_1;
  logic       window_2;
  logic       window_3;

  assign state      = u_tapsel.state;
  assign issue_step = u_tapsel.issue_step;
  assign issue_load = u_tapsel.issue_load;
  assign data_valid = u_tapsel.data_valid;
  assign data_load  = u_tapsel.data_load;
  assign data_step  = u_tapsel.data_step;
  assign valid_held = u_tapsel.valid_held;
  assign done_held  = u_tapsel.done_held;
  assign drain_busy = (state == SCAN) | (state == WAIT) | (state == LOAD);

  // the three cycles from the last release to the drain's end
  assign window_1 = (state == FINISH) & data_valid & data_load & (data_step == 2'd3) & ~valid_held & ~done_held;
  assign window_2 = (state == FINISH) & ~data_valid & valid_held & ~done_held;
  assign window_3 = (state == IDLE) & ~data_valid & ~valid_held & done_held;

  always_comb begin
    if (started) begin
      assert (!field_active || (u_frozen.pairs_held != 9'd0 && u_frozen.pairs_held <= 9'd256));
      assert (field_active || (state == IDLE && !drain_ready && !valid_held && !done_held && !drain_release));
      assert (!drain_shift || state == SCAN || state == LOAD);
      assert (drain_release == (state == LOAD && issue_step == 2'd3));
      assert (state != LOAD || (issue_load && drain_shift));
      assert (!(state == SCAN || state == WAIT) || !issue_load);
      assert (!(state == SCAN || state == WAIT || state == IDLE) || !(data_valid && data_load));
      assert (!(state == LOAD && issue_step == 2'd0) || !(data_valid && data_load));
      assert (!(state == LOAD && issue_step != 2'd0) || (data_valid && data_load && data_step == issue_step - 2'd1));
      assert (state == FINISH || !valid_held);
      assert (!drain_busy || !done_held);
      assert (state != FINISH || window_1 || window_2);
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes 0 and 1
  // ---------------------------------------------------------------------------

  logic       began_0;
  logic       began_1;
  logic [8:0] written_0;
  logic [8:0] written_1;
  logic [8:0] released_0;
  logic [8:0] released_1;
  logic [8:0] real_0;
  logic [8:0] real_1;
  logic [8:0] checks_0;
  logic [8:0] checks_1;
  logic [15:0] passed_0;
  logic [15:0] passed_1;
  logic       check_0;
  logic       check_1;

  lane_track u_track_0 (
    .clk            (clk),
    .started        (started),
    .field_active   (field_active),
    .abort_pulse    (u_frozen.abort_pulse),
    .pairs_held     (u_frozen.pairs_held),
    .drain_ready    (drain_ready),
    .drain_pair     (drain_pair),
    .drain_release  (drain_release),
    .drain_busy     (drain_busy),
    .drain_finish   (state == FINISH),
    .pair_last      (u_tapsel.pair_last),
    .done_held      (done_held),
    .done_window    (window_1 | window_2 | window_3),
    .armed          (`LANE0.armed),
    .since_start    (`CHAIN_UNIT.since_start),
    .skip           (`CHAIN_UNIT.skip),
    .lag            (`LANE0.lag),
    .rotate         (`LANE0.u_lane.rotate_bank),
    .lane_rst       (`LANE0.u_lane.rst),
    .lane_clear     (`LANE0.u_lane.clear),
    .running        (`LANE0.u_lane.running),
    .count          (`LANE0.u_lane.count),
    .pairs          (`LANE0.u_lane.pairs),
    .begin_run      (`LANE0.u_lane.begin_run),
    .take           (`LANE0.u_lane.take),
    .sum_valid      (`LANE0.u_lane.sum_valid),
    .sum_chip_group (`LANE0.u_lane.sum_chip_group),
    .sum_slot       (`LANE0.u_lane.sum_slot),
    .sum_real       (`LANE0.u_lane.sum_real),
    .slot_valid     (`LANE0.u_lane.slot_valid),
    .slot_last      (`LANE0.u_lane.slot_last),
    .slot_index     (`LANE0.u_lane.slot_index),
    .slot_real      (`LANE0.u_lane.slot_real),
    .spread_active  (`LANE0.u_lane.spread_active),
    .spread_step    (`LANE0.u_lane.spread_step),
    .spread_slot    (`LANE0.u_lane.spread_slot),
    .spread_write   (`LANE0.u_lane.spread_write),
    .bank_write     (`LANE0.u_lane.bank_write),
    .full           (`LANE0.u_lane.entry_full),
    .began          (began_0),
    .written        (written_0),
    .released       (released_0),
    .started_real   (real_0),
    .checks         (checks_0),
    .passed         (passed_0),
    .spread_check   (check_0)
  );

  lane_track u_track_1 (
    .clk            (clk),
    .started        (started),
    .field_active   (field_active),
    .abort_pulse    (u_frozen.abort_pulse),
    .pairs_held     (u_frozen.pairs_held),
    .drain_ready    (drain_ready),
    .drain_pair     (drain_pair),
    .drain_release  (drain_release),
    .drain_busy     (drain_busy),
    .drain_finish   (state == FINISH),
    .pair_last      (u_tapsel.pair_last),
    .done_held      (done_held),
    .done_window    (window_1 | window_2 | window_3),
    .armed          (`LANE1.armed),
    .since_start    (`CHAIN_UNIT.since_start),
    .skip           (`CHAIN_UNIT.skip),
    .lag            (`LANE1.lag),
    .rotate         (`LANE1.u_lane.rotate_bank),
    .lane_rst       (`LANE1.u_lane.rst),
    .lane_clear     (`LANE1.u_lane.clear),
    .running        (`LANE1.u_lane.running),
    .count          (`LANE1.u_lane.count),
    .pairs          (`LANE1.u_lane.pairs),
    .begin_run      (`LANE1.u_lane.begin_run),
    .take           (`LANE1.u_lane.take),
    .sum_valid      (`LANE1.u_lane.sum_valid),
    .sum_chip_group (`LANE1.u_lane.sum_chip_group),
    .sum_slot       (`LANE1.u_lane.sum_slot),
    .sum_real       (`LANE1.u_lane.sum_real),
    .slot_valid     (`LANE1.u_lane.slot_valid),
    .slot_last      (`LANE1.u_lane.slot_last),
    .slot_index     (`LANE1.u_lane.slot_index),
    .slot_real      (`LANE1.u_lane.slot_real),
    .spread_active  (`LANE1.u_lane.spread_active),
    .spread_step    (`LANE1.u_lane.spread_step),
    .spread_slot    (`LANE1.u_lane.spread_slot),
    .spread_write   (`LANE1.u_lane.spread_write),
    .bank_write     (`LANE1.u_lane.bank_write),
    .full           (`LANE1.u_lane.entry_full),
    .began          (began_1),
    .written        (written_1),
    .released       (released_1),
    .started_real   (real_1),
    .checks         (checks_1),
    .passed         (passed_1),
    .spread_check   (check_1)
  );

  // ---------------------------------------------------------------------------
  // Lane 1 against lane 0
  // ---------------------------------------------------------------------------

  // Lane 1 begins with the word of lane 0 (lag 0) or with the next field
  // word (lag 1, phase 3), and both take every field word in between.
  logic        lagged;
  logic        running_0;
  logic        running_1;
  logic [15:0] count_0;
  logic [15:0] count_1;
  logic [15:0] run_words;
  logic        sum_valid_0;
  logic        sum_valid_1;
  logic        slot_valid_0;
  logic        slot_valid_1;
  logic        full_0;
  logic        full_1;
  logic        writing_0;
  logic        writing_1;

  assign lagged       = `LANE1.lag != `LANE0.lag;
  assign running_0    = `LANE0.u_lane.running;
  assign running_1    = `LANE1.u_lane.running;
  assign count_0      = `LANE0.u_lane.count;
  assign count_1      = `LANE1.u_lane.count;
  assign run_words    = {u_frozen.pairs_held, 7'd0} + 16'd128;
  assign sum_valid_0  = `LANE0.u_lane.sum_valid;
  assign sum_valid_1  = `LANE1.u_lane.sum_valid;
  assign slot_valid_0 = `LANE0.u_lane.slot_valid;
  assign slot_valid_1 = `LANE1.u_lane.slot_valid;
  assign full_0       = `LANE0.u_lane.entry_full;
  assign full_1       = `LANE1.u_lane.entry_full;
  assign writing_0    = `LANE0.u_lane.spread_active & `LANE0.u_lane.spread_write;
  assign writing_1    = `LANE1.u_lane.spread_active & `LANE1.u_lane.spread_write;

  always_comb begin
    if (started) begin
      assert (`LANE0.lag == 4'd0);
      assert (!began_1 || began_0);

      // lane 0 is armed by the word that ends the skip and begins with the next
      assert (`CHAIN_UNIT.skip == 15'd0 || `CHAIN_UNIT.since_start == 2'd0);
      assert (!field_active || began_0 || `CHAIN_UNIT.since_start == 2'd0);
      assert (!field_active || began_0
              || `LANE0.armed == (`CHAIN_UNIT.skip == 15'd0 && `CHAIN_UNIT.since_start == 2'd0));

      // same lag: the lanes run in step
      assert (lagged || (began_0 == began_1 && running_0 == running_1 && `LANE0.armed == `LANE1.armed
                         && sum_valid_0 == sum_valid_1 && slot_valid_0 == slot_valid_1
                         && `LANE0.u_lane.spread_active == `LANE1.u_lane.spread_active
                         && full_0 == full_1 && written_0 == written_1 && checks_0 == checks_1));
      assert (lagged || !began_0 || count_0 == count_1);
      assert (lagged || !`LANE0.u_lane.spread_active
              || (`LANE0.u_lane.spread_step == `LANE1.u_lane.spread_step
                  && `LANE0.u_lane.spread_slot == `LANE1.u_lane.spread_slot
                  && `LANE0.u_lane.spread_write == `LANE1.u_lane.spread_write));

      // lag 1 before lane 1 begins: lane 0 has taken its first word only
      assert (!lagged || began_1 || !began_0
              || (count_0 == 16'd1 && `LANE1.armed && `CHAIN_UNIT.since_start == 2'd1));

      // lag 1 after lane 1 begins: lane 0 is one word ahead until it ends
      assert (!lagged || !began_1 || !running_0 || running_1);
      assert (!lagged || !began_1 || (running_1 ? count_0 == count_1 + 16'd1 : count_0 == count_1));
      assert (!lagged || !began_1 || sum_valid_0 == sum_valid_1
              || (sum_valid_1 && !running_1 && count_1 == run_words));
      assert (!lagged || !began_1 || slot_valid_0 == slot_valid_1
              || (slot_valid_0 && sum_valid_1 && count_1 == 16'd1)
              || (slot_valid_1 && !running_1 && count_1 == run_words));
      assert (!lagged || !began_1 || passed_0 == passed_1 + 16'd1
              || (passed_0 == passed_1 && (count_1 == 16'd1 || (!running_1 && !check_0))));
      assert (!lagged || !began_1 || checks_0 == checks_1 || checks_0 == checks_1 + 9'd1);

      // lane 0 checks its entry first, and either aborts or writes first
      assert (!full_1 || full_0);
      assert (checks_0 != checks_1 + 9'd1 || !full_1 || u_frozen.abort_pulse);
      assert (!lagged || !writing_1 || full_0 || u_frozen.abort_pulse
              || (writing_0 && `LANE0.u_lane.spread_step > `LANE1.u_lane.spread_step));
    end
  end

  // ---------------------------------------------------------------------------
  // Lemmas of lane 1
  // ---------------------------------------------------------------------------

  logic restart_1;
  logic collision_1;
  logic hit_1;

  assign restart_1   = `LANE1.u_lane.rst | `LANE1.u_lane.clear;
  assign collision_1 = `LANE1.u_lane.collision;

  // a collision outside a reset or clear, one cycle on
  always_ff @(posedge clk) begin
    hit_1 <= started & collision_1 & ~restart_1;
  end

  // cycles since lane 1's run ended, without a reset or clear
  logic [3:0] ended_1;

  always_ff @(posedge clk) begin
    if (!started || restart_1) begin
      ended_1 <= '0;
    end else if (began_1 && !running_1 && ended_1 != 4'd15) begin
      ended_1 <= ended_1 + 4'd1;
    end
  end

  // the end's pipeline: the last word's sum, slot and despreading
  always_comb begin
    if (started) begin
      assert (began_1 || ended_1 == 4'd0);
      assert (!running_1 || ended_1 == 4'd0);
      assert (!began_1 || running_1 || (ended_1 == 4'd0) == sum_valid_1);
      assert (!began_1 || running_1 || ended_1 != 4'd1 || slot_valid_1);
      assert (!began_1 || running_1 || ended_1 <= 4'd1 || !slot_valid_1);
      assert (!began_1 || running_1 || !`LANE1.u_lane.spread_active
              || ended_1 == 4'(`LANE1.u_lane.spread_step) + 4'd2);
      assert (!began_1 || running_1 || `LANE1.u_lane.spread_active || ended_1 <= 4'd1 || ended_1 >= 4'd6);
    end
  end

  always_comb begin
    if (started) begin
      // mutant 96: lane 0 reports every collision of lane 1 that counts, and
      // the field is cleared in the next cycle
      `ifndef SWAP_LANES
      assert (!(collision_1 && !u_frozen.clear) || (`LANE0.u_lane.collision && field_active));
      `else
      assert (!(`LANE0.u_lane.collision && !u_frozen.clear) || (collision_1 && field_active));
      `endif
      assert (!hit_1 || u_frozen.abort_pulse);

      // mutant 102: lane 1 begins once per field, and a reset or clear
      // follows its run's end
      assert (!`LANE1.u_lane.begin_run || !began_1);
      assert (ended_1 <= 4'(`END_LIMIT));
    end
  end

endmodule
