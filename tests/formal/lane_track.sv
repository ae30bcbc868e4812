// ===========================================================================
// lane_track.sv : counts and invariants of one frozen lane
// ===========================================================================

module lane_track (
  input  logic        clk,
  input  logic        started,

  // correlator and tap select
  input  logic        field_active,
  input  logic        abort_pulse,
  input  logic [8:0]  pairs_held,
  input  logic        drain_ready,
  input  logic [7:0]  drain_pair,
  input  logic        drain_release,
  input  logic        drain_busy,
  input  logic        drain_finish,
  input  logic        pair_last,
  input  logic        done_held,
  input  logic        done_window,

  // chain
  input  logic        armed,
  input  logic [1:0]  since_start,
  input  logic [14:0] skip,
  input  logic [3:0]  lag,
  input  logic        rotate,

  // lane
  input  logic        lane_rst,
  input  logic        lane_clear,
  input  logic        running,
  input  logic [15:0] count,
  input  logic [8:0]  pairs,
  input  logic        begin_run,
  input  logic        take,
  input  logic        sum_valid,
  input  logic [4:0]  sum_chip_group,
  input  logic [1:0]  sum_slot,
  input  logic        sum_real,
  input  logic        slot_valid,
  input  logic        slot_last,
  input  logic [1:0]  slot_index,
  input  logic        slot_real,
  input  logic        spread_active,
  input  logic [1:0]  spread_step,
  input  logic [1:0]  spread_slot,
  input  logic        spread_write,
  input  logic        bank_write,
  input  logic        full,

  output logic        began,
  output logic [8:0]  written,
  output logic [8:0]  released,
  output logic [8:0]  started_real,
  output logic [8:0]  checks,
  output logic [15:0] passed,
  output logic        spread_check
);

  // ---------------------------------------------------------------------------
  // Counts since the last reset or clear
  // ---------------------------------------------------------------------------

  // began: the run has begun; written: entries filled; released: entries
  // drained; started_real: written despreadings started; checks: slot-3
  // despreadings started, written or not
  logic restart;

  assign restart      = lane_rst | lane_clear;
  assign spread_check = spread_active & (spread_step == 2'd0) & (spread_slot == 2'd3);

  always_ff @(posedge clk) begin
    if (restart) begin
      began        <= 1'b0;
      written      <= '0;
      released     <= '0;
      started_real <= '0;
      checks       <= '0;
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
      if (spread_check) begin
        checks <= checks + 9'd1;
      end
    end
  end

  // word positions
  logic [15:0] at_sum;
  logic [15:0] at_slot;
  logic [15:0] at_spread;
  logic [15:0] spread_word;
  logic [15:0] run_words;
  logic [8:0]  passed_subfields;
  logic        writing;

  assign passed           = count - 16'(sum_valid) - 16'(slot_valid);
  assign at_sum           = count - 16'd1;
  assign at_slot          = count - 16'd1 - 16'(sum_valid);
  assign at_spread        = passed - 16'd1;
  assign spread_word      = passed - 16'(passed[4:0]) - 16'd1;
  assign run_words        = {pairs, 7'd0} + 16'd128;
  assign passed_subfields = (passed[15:7] > pairs) ? pairs : passed[15:7];
  assign writing          = spread_active & spread_write;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      // field state
      assert (pairs_held == pairs);
      assert (field_active || (!began && !running && !sum_valid && !slot_valid && !spread_active && !full));
      assert (field_active || (written == 9'd0 && released == 9'd0 && started_real == 9'd0 && checks == 9'd0));

      // run position
      assert (began || (!running && !sum_valid && !slot_valid && !spread_active && !full && written == 9'd0
                        && started_real == 9'd0 && checks == 9'd0));
      assert (!began || !armed);
      assert (!began || (skip == 15'd0 && 4'(since_start) > lag));
      assert (!armed || (skip == 15'd0 && 4'(since_start) == lag));
      assert (!began || !running || (count != 16'd0 && count < run_words));
      assert (!began || running || count == run_words);
      assert (!sum_valid || (sum_chip_group == at_sum[4:0] && sum_slot == at_sum[6:5]
                             && sum_real == (at_sum[15:7] != pairs)));
      assert (!slot_valid || ((slot_last == (at_slot[4:0] == 5'd31)) && slot_index == at_slot[6:5]
                              && slot_real == (at_slot[15:7] != pairs)));
      assert (!sum_valid || count != 16'd0);
      assert (!slot_valid || count > 16'(sum_valid));
      assert (!began || started_real == passed_subfields);
      assert (!began || checks == passed[15:7] - 9'(spread_check));

      // despreading
      assert (!spread_active || passed[4:0] <= 5'(spread_step));
      assert (!(spread_active && spread_step == 2'd0) || (passed[4:0] == 5'd0 && spread_slot == at_spread[6:5]
              && spread_write == (spread_slot == 2'd3 && passed != run_words)));
      assert (!(spread_active && spread_slot != 2'd3) || !spread_write);
      assert (!spread_active || (spread_slot == spread_word[6:5]
                                 && (!spread_write || spread_word[15:7] != pairs)));
      assert (!(writing && spread_step != 2'd0) || !full);
      assert (abort_pulse || 10'(written) + 10'(writing) == 10'(started_real));
      assert (10'(written) + 10'(writing) <= 10'(started_real));
      assert (started_real <= pairs);
      assert (released <= written);
      assert (written == released + 9'(full));
      assert (checks != pairs + 9'd1 || !full || abort_pulse);

      // drain
      assert (drain_pair == released[7:0]);
      assert (!drain_ready || full);
      assert (!drain_busy || full);
      assert (!rotate || full);
      assert (!drain_busy || pair_last == (released + 9'd1 == pairs));
      assert (!drain_finish || pair_last == (released == pairs));
      assert (!(field_active && released == pairs) || done_window);
      assert (!drain_finish || released != 9'd0);
      assert (!done_held || released == pairs);
    end
  end

endmodule
