// ===========================================================================
// lane_env.sv : frozen drain against lane 0 of chain 3
// ===========================================================================

module lane_env #(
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

  // The control unit starts a field only with 1 to 256 pairs (task ctrl_start)
  always_comb begin
    if (field_start) begin
      assume (field_pairs != 9'd0 && field_pairs <= 9'd256);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane 0 of chain 3
  // ---------------------------------------------------------------------------

  logic        lane_rst;
  logic        lane_clear;
  logic        restart;
  logic        running;
  logic [15:0] count;
  logic [8:0]  pairs;
  logic        begin_run;
  logic        take;
  logic        sum_valid;
  logic [4:0]  sum_chip_group;
  logic [1:0]  sum_slot;
  logic        sum_real;
  logic        slot_valid;
  logic        slot_last;
  logic [1:0]  slot_index;
  logic        slot_real;
  logic        spread_active;
  logic [1:0]  spread_step;
  logic [1:0]  spread_slot;
  logic        spread_write;
  logic        bank_write;
  logic        full;
  logic        rotate;
  logic        armed;
  logic [1:0]  since_start;
  logic [14:0] skip;

  assign lane_rst       = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.rst;
  assign lane_clear     = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.clear;
  assign restart        = lane_rst | lane_clear;
  assign running        = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.running;
  assign count          = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.count;
  assign pairs          = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.pairs;
  assign begin_run      = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.begin_run;
  assign take           = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.take;
  assign sum_valid      = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.sum_valid;
  assign sum_chip_group = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.sum_chip_group;
  assign sum_slot       = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.sum_slot;
  assign sum_real       = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.sum_real;
  assign slot_valid     = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.slot_valid;
  assign slot_last      = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.slot_last;
  assign slot_index     = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.slot_index;
  assign slot_real      = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.slot_real;
  assign spread_active  = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.spread_active;
  assign spread_step    = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.spread_step;
  assign spread_slot    = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.spread_slot;
  assign spread_write   = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.spread_write;
  assign bank_write     = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.bank_write;
  assign full           = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.entry_full;
  assign rotate         = u_frozen.g_chain[3].u_chain.g_lane[0].u_lane.rotate_bank;
  assign armed          = u_frozen.g_chain[3].u_chain.g_lane[0].armed;
  assign since_start    = u_frozen.g_chain[3].u_chain.since_start;
  assign skip           = u_frozen.g_chain[3].u_chain.skip;

  // ---------------------------------------------------------------------------
  // Counts since the last reset or clear
  // ---------------------------------------------------------------------------

  // began: the lane's run has begun; written: entries filled; released:
  // entries drained; started_real: written despreadings started
  logic       began;
  logic [8:0] written;
  logic [8:0] released;
  logic [8:0] started_real;

  always_ff @(posedge clk) begin
    if (restart) begin
      began        <= 1'b0;
      written      <= '0;
      released     <= '0;
      started_real <= '0;
    end else begin
      if (take & begin_run) begin
        began <= 1'b1;
      end
      if (bank_write & (spread_step == 2'd3)) begin
        written <= written + 9'd1;
      end
      if (drain_release) begin
        released <= released + 9'd1;
      end
      if (slot_valid & slot_last & (slot_index == 2'd3) & slot_real) begin
        started_real <= started_real + 9'd1;
      end
    end
  end

  // words past the slot stage, and the word in each stage
  logic [15:0] passed;
  logic [15:0] at_sum;
  logic [15:0] at_slot;
  logic [15:0] run_words;
  logic [15:0] at_spread;
  logic [8:0]  passed_subfields;
  logic        writing;

  assign passed           = count - 16'(sum_valid) - 16'(slot_valid);
  assign at_sum           = count - 16'd1;
  assign at_slot          = count - 16'd1 - 16'(sum_valid);
  assign run_words        = {pairs, 7'd0} + 16'd128;
  assign at_spread        = passed - 16'd1;
  assign passed_subfields = (passed[15:7] > pairs) ? pairs : passed[15:7];
  assign writing          = spread_active & spread_write;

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
  logic       pair_last;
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
  assign pair_last  = u_tapsel.pair_last;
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

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      // field state
      assert (u_frozen.pairs_held == pairs);
      assert (!field_active || (pairs != 9'd0 && pairs <= 9'd256));
      assert (field_active || (!began && !running && !sum_valid && !slot_valid && !spread_active && !full));
      assert (field_active || (state == IDLE && !drain_ready && !valid_held && !done_held && !drain_release));
      assert (field_active || (written == 9'd0 && released == 9'd0 && started_real == 9'd0));

      // run position
      assert (began || (!running && !sum_valid && !slot_valid && !spread_active && !full && written == 9'd0
                        && started_real == 9'd0));
      assert (!began || !armed);
      assert (!began || since_start != 2'd0);
      assert (!armed || (skip == 15'd0 && since_start == 2'd0));
      assert (!began || !running || (count != 16'd0 && count < run_words));
      assert (!began || running || count == run_words);
      assert (!sum_valid || (sum_chip_group == at_sum[4:0] && sum_slot == at_sum[6:5]
                             && sum_real == (at_sum[15:7] != pairs)));
      assert (!slot_valid || ((slot_last == (at_slot[4:0] == 5'd31)) && slot_index == at_slot[6:5]
                              && slot_real == (at_slot[15:7] != pairs)));
      assert (!sum_valid || count != 16'd0);
      assert (!slot_valid || count > 16'(sum_valid));
      assert (!began || started_real == passed_subfields);

      // despreading
      assert (!spread_active || passed[4:0] <= 5'(spread_step));
      assert (!(spread_active && spread_step == 2'd0) || (passed[4:0] == 5'd0 && spread_slot == at_spread[6:5]
              && spread_write == (spread_slot == 2'd3 && passed != run_words)));
      assert (!(spread_active && spread_slot != 2'd3) || !spread_write);
      assert (!(writing && spread_step != 2'd0) || !full);
      assert (u_frozen.abort_pulse || 10'(written) + 10'(writing) == 10'(started_real));
      assert (10'(written) + 10'(writing) <= 10'(started_real));
      assert (started_real <= pairs);
      assert (released <= written);
      assert (written == released + 9'(full));

      // drain
      assert (drain_pair == released[7:0]);
      assert (!drain_ready || full);
      assert (!drain_busy || full);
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
      assert (!drain_busy || pair_last == (released + 9'd1 == pairs));
      assert (state != FINISH || pair_last == (released == pairs));
      assert (!(field_active && released == pairs) || window_1 || window_2 || window_3);
      assert (!(state == FINISH) || released != 9'd0);
      assert (!done_held || released == pairs);
    end
  end

  // ---------------------------------------------------------------------------
  // Unwritten subfield
  // ---------------------------------------------------------------------------

  // A slot-3 despreading that the frozen lane does not write, started on a
  // free entry, is the only place where mutant 93 writes the bank. A reset or
  // a clear must end it before its fourth step, and the chain must take the
  // lane's head only while the lane holds an entry.
  logic       unwritten;
  logic [1:0] unwritten_steps;

  assign unwritten = spread_active & (spread_step == 2'd0) & (spread_slot == 2'd3) & ~spread_write & ~full;

  // steps of an unwritten despreading run without a reset or clear
  always_ff @(posedge clk) begin
    if (!started || lane_rst || lane_clear) begin
      unwritten_steps <= '0;
    end else if (unwritten) begin
      unwritten_steps <= 2'd1;
    end else if (unwritten_steps != 2'd0) begin
      unwritten_steps <= unwritten_steps + 2'd1;
    end
  end

  always_comb begin
    if (started) begin
      assert (!(unwritten_steps == 2'd3 && !lane_rst && !lane_clear));
      assert (!rotate || full);
      assert (unwritten_steps != 2'd1 || window_2 || window_3 || restart);
      assert (unwritten_steps != 2'd2 || window_3 || restart);
    end
  end

endmodule
