// ===========================================================================
// lane_reach_tb.sv : directed fields that reach the lane lemmas
// ===========================================================================

`ifndef CHAIN
`define CHAIN 0
`endif

// SWAP_LANES exchanges the lanes, which must fail the collision count
`ifndef SWAP_LANES
`define LANE0 u_frozen.g_chain[`CHAIN].u_chain.g_lane[0].u_lane
`define LANE1 u_frozen.g_chain[`CHAIN].u_chain.g_lane[1].u_lane
`else
`define LANE0 u_frozen.g_chain[`CHAIN].u_chain.g_lane[1].u_lane
`define LANE1 u_frozen.g_chain[`CHAIN].u_chain.g_lane[0].u_lane
`endif

module lane_reach_tb;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Frozen correlator and tap select
  // ---------------------------------------------------------------------------

  logic         rst;
  logic [3:0]   word_valid;
  logic [255:0] word_data;
  logic         field_start;
  logic [15:0]  field_delay;
  logic [8:0]   field_pairs;
  logic         field_active;
  logic         field_abort;
  logic         drain_ready;
  logic [7:0]   drain_pair;
  logic         drain_last;
  logic [2:0]   drain_tap;
  logic         drain_shift;
  logic [135:0] drain_data;
  logic         drain_release;
  logic         drain_done;
  logic         drain_flush;
  logic         mat_valid;
  logic [7:0]   mat_pair;
  logic [511:0] mat_data;
  logic [31:0]  mat_norm;
  logic         field_done;

  bft_corr #(.TAPS(2)) u_frozen (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .field_start   (field_start),
    .field_delay   (field_delay),
    .field_pairs   (field_pairs),
    .sample_rst    (1'b0),
    .overflow      (4'd0),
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

  bft_tapsel #(.TAPS(2)) u_tapsel (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scale         (2'd0),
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
  // Lemma conditions, as lane_chain_env.sv defines them
  // ---------------------------------------------------------------------------

  logic restart;
  logic began;
  logic hit;
  int   ended;

  assign restart = `LANE1.rst | `LANE1.clear;

  always_ff @(posedge clk) begin
    hit <= `LANE1.collision & ~restart;
    if (restart) begin
      began <= 1'b0;
      ended <= 0;
    end else begin
      if (`LANE1.take & `LANE1.begin_run) begin
        began <= 1'b1;
      end
      if (began & ~`LANE1.running) begin
        ended <= ended + 1;
      end
    end
  end

  int   collisions          = 0;
  int   collisions_missed   = 0;
  int   collisions_in_clear = 0;
  int   hits_missed         = 0;
  int   lane0_alone         = 0;
  int   begins_again        = 0;
  logic all_chains          = 1'b0;
  int   ends [2]            = '{0, 0};
  int   ended_most [2]      = '{0, 0};

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (`LANE1.collision && !u_frozen.clear) begin
        collisions <= collisions + 1;
        if (!(`LANE0.collision && field_active)) begin
          collisions_missed <= collisions_missed + 1;
        end
      end
      if (`LANE1.collision && u_frozen.clear) begin
        collisions_in_clear <= collisions_in_clear + 1;
      end
      if (`LANE0.collision && !u_frozen.clear && !`LANE1.collision) begin
        lane0_alone <= lane0_alone + 1;
      end
      if (hit && !u_frozen.abort_pulse) begin
        hits_missed <= hits_missed + 1;
      end
      if (began && !`LANE1.running && ended == 0) begin
        ends[all_chains] <= ends[all_chains] + 1;
      end
      if (began && !`LANE1.running && ended > ended_most[all_chains]) begin
        ended_most[all_chains] <= ended;
      end
      if (`LANE1.begin_run && began) begin
        begins_again <= begins_again + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------

  task automatic run_field(input int delay, input int pairs, input logic [3:0] chains, input int words,
                           input int gap);
    @(negedge clk);
    field_start = 1'b1;
    field_delay = 16'(delay);
    field_pairs = 9'(pairs);
    @(negedge clk);
    field_start = 1'b0;
    for (int w = 0; w < words; w++) begin
      word_valid = chains;
      word_data  = {8{$urandom()}};
      @(negedge clk);
      word_valid = '0;
      repeat (gap) @(negedge clk);
    end
    repeat (60) @(negedge clk);
  endtask

  task automatic run_skewed(input int delay, input int pairs, input int lead);
    @(negedge clk);
    field_start = 1'b1;
    field_delay = 16'(delay);
    field_pairs = 9'(pairs);
    @(negedge clk);
    field_start = 1'b0;
    for (int w = 0; w < 128 * pairs + 400; w++) begin
      word_valid = (w < lead) ? 4'(1 << `CHAIN) : 4'hf;
      word_data  = {8{$urandom()}};
      @(negedge clk);
    end
    word_valid = '0;
    repeat (60) @(negedge clk);
  endtask

  initial begin
    rst         = 1'b1;
    word_valid  = '0;
    word_data   = '0;
    field_start = 1'b0;
    field_delay = '0;
    field_pairs = 9'd1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Only this chain delivers words, so its bank is never drained and its
    // lanes collide at the next subfield. Delays 4 and 8 give phase 3, where
    // lane 1 lags lane 0 by a word.
    for (int delay = 3; delay <= 8; delay++) begin
      for (int gap = 0; gap <= 2; gap++) begin
        run_field(delay, 1 + delay % 2, 4'(1 << `CHAIN), 600, gap);
      end
    end
    $display("lane_reach: chain %0d alone: %0d collisions of lane 1 outside a clear, %0d without lane 0, %0d in a clear",
             `CHAIN, collisions, collisions_missed, collisions_in_clear);
    $display("lane_reach: chain %0d alone: %0d collisions of lane 0 outside a clear without lane 1",
             `CHAIN, lane0_alone);
    $display("lane_reach: chain %0d alone: %0d run ends of lane 1, at most %0d cycles to a reset or clear",
             `CHAIN, ends[0], ended_most[0]);
    all_chains = 1'b1;

    // Every chain delivers words, this one ahead of the others by 80 to 119
    // words, so its lanes end their runs close to the drain of the last
    // matrix, on either side of it.
    for (int lead = 80; lead < 120; lead++) begin
      run_skewed(3 + lead % 4, 1 + lead % 2, lead);
    end
    $display("lane_reach: chain %0d all: %0d run ends of lane 1, at most %0d cycles to a reset or clear",
             `CHAIN, ends[1], ended_most[1]);
    $display("lane_reach: chain %0d: %0d hits without an abort pulse, %0d second begins",
             `CHAIN, hits_missed, begins_again);
    $finish;
  end

endmodule
