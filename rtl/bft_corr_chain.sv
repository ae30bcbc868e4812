// ===========================================================================
// bft_corr_chain.sv : one receive chain's correlator lanes
// ===========================================================================

module bft_corr_chain #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        clear,
  input  logic        active,
  input  logic [14:0] start_word,
  input  logic [1:0]  start_phase,
  input  logic        start_first,
  input  logic [8:0]  pairs,

  input  logic        word_valid,
  input  logic [63:0] word_data,

  input  logic [2:0]  drain_tap,
  input  logic        drain_shift,
  input  logic        release_bank,
  output logic [33:0] drain_entry,
  output logic        complete,
  output logic        collision
);

  // ---------------------------------------------------------------------------
  // Field position
  // ---------------------------------------------------------------------------

  logic        field_word;
  logic [14:0] skip;
  logic [14:0] skip_next;
  logic [1:0]  since_start;
  logic [1:0]  since_next;
  logic [8:0]  pairs_held;
  logic [1:0]  phase;
  logic [1:0]  phase_next;

  // A start reloads the position and a clear resets the lanes, both with
  // priority, so the word qualifier stays off the clear path.
  assign field_word = word_valid & active;

  // position after this cycle's word, before a start overrides it
  logic [14:0] skip_run;
  logic [1:0]  since_run;

  always_comb begin
    skip_run  = skip;
    since_run = since_start;
    if (field_word) begin
      if (skip != 15'd0) begin
        skip_run = skip - 15'd1;
      end else if (since_start != 2'd3) begin
        since_run = since_start + 2'd1;
      end
    end
  end

  assign skip_next  = start ? start_word : skip_run;
  assign since_next = start ? 2'd0 : since_run;
  assign phase_next = start ? start_phase : phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      skip        <= '0;
      since_start <= '0;
      pairs_held  <= '0;
      phase       <= '0;
    end else begin
      skip        <= skip_next;
      since_start <= since_next;
      phase       <= phase_next;
      if (start) begin
        pairs_held <= pairs;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word window
  // ---------------------------------------------------------------------------

  logic        window_gclk;
  logic [63:0] word;
  logic [47:0] word_last;

  bft_clock_gate u_window_gate (.clk(clk), .enable(word_valid & active), .scan_en(scan_en), .gclk(window_gclk));

  always_ff @(posedge window_gclk) begin
    word      <= word_data;
    word_last <= word[63:16];
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [33:0]     head      [8];
  logic [TAPS-1:0] full;
  logic [TAPS-1:0] lane_collision;

  for (genvar k = 0; k < TAPS; k++) begin : g_lane
    // Tap k's first group ends (phase + k) / 4 words after tap 0's. The
    // match is prepared a cycle ahead, so the next word only qualifies it.
    // At a start only tap 0 can begin with word 0, and only for d = CENTRE,
    // which the caller decodes from the delay directly.
    logic [3:0] lag;
    logic       armed;
    logic       begin_run;

    assign lag       = (4'(phase) + 4'(k)) >> 2;
    assign begin_run = field_word & armed;

    always_ff @(posedge clk) begin
      if (rst) begin
        armed <= 1'b0;
      end else if (start) begin
        armed <= start_first & (k == 0);
      end else begin
        armed <= (skip_run == 15'd0) & (4'(since_run) == lag);
      end
    end

    bft_corr_lane #(.TAP(k)) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .clear        (clear),
      .word_valid   (field_word),
      .begin_run    (begin_run),
      .pairs        (pairs_held),
      .phase        (phase),
      .word         (word),
      .word_last    (word_last),
      .release_bank (release_bank),
      .rotate_bank  (drain_shift & (drain_tap == 3'(k))),
      .bank_head    (head[k]),
      .entry_full   (full[k]),
      .collision    (lane_collision[k])
    );
  end

  for (genvar k = TAPS; k < 8; k++) begin : g_no_lane
    assign head[k] = '0;
  end

  assign complete  = &full;
  assign collision = |lane_collision;

  // ---------------------------------------------------------------------------
  // Drain output
  // ---------------------------------------------------------------------------

  logic drain_gclk;

  bft_clock_gate u_drain_gate (.clk(clk), .enable(drain_shift), .scan_en(scan_en), .gclk(drain_gclk));

  always_ff @(posedge drain_gclk) begin
    drain_entry <= head[drain_tap];
  end

endmodule
