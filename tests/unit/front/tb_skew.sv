// ===========================================================================
// tb_skew.sv : correlator skew limit and latency, driven per core cycle
// ===========================================================================

`timescale 1ns / 1ps

module tb_skew;

  parameter int TAPS = 4;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_MATS  = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.588 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [3:0]   word_valid = '0;
  logic [255:0] word_data  = '0;
  logic         field_start = 1'b0;
  logic [15:0]  field_delay = '0;
  logic [8:0]   field_pairs = '0;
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

  bft_corr #(.TAPS(TAPS)) u_corr (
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

  bft_tapsel #(.TAPS(TAPS)) u_tapsel (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scale         (2'd3),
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
  // Vectors
  // ---------------------------------------------------------------------------

  int           fd;
  int           delay_value;
  int           pairs_value;
  int           lead;
  int           word_count;
  int           start [4];
  logic [63:0]  words [4][MAX_WORDS];
  int           expect_status;
  int           expect_count;
  int           expect_pair  [MAX_MATS];
  longint       expect_norm  [MAX_MATS];
  int           expect_cycle [MAX_MATS];
  logic [511:0] expect_data  [MAX_MATS];

  task automatic read_case();
    string keyword;
    int    chain;
    int    items;
    items = $fscanf(fd, "%s %d %d %d %d", keyword, delay_value, pairs_value, lead, word_count);
    if (items != 5 || keyword != "case") $fatal(1, "vector file: bad case line");
    for (int r = 0; r < 4; r++) begin
      items = $fscanf(fd, "%s %d %d", keyword, chain, start[r]);
      if (items != 3 || keyword != "chain" || chain != r) $fatal(1, "vector file: bad chain line");
      for (int j = 0; j < word_count; j++) begin
        items = $fscanf(fd, "%h", words[r][j]);
        if (items != 1) $fatal(1, "vector file: bad word line");
      end
    end
    items = $fscanf(fd, "%s %d %d", keyword, expect_status, expect_count);
    if (items != 3 || keyword != "expect") $fatal(1, "vector file: bad expect line");
    for (int k = 0; k < expect_count; k++) begin
      items = $fscanf(fd, "%s %d %d %d %h", keyword, expect_pair[k], expect_norm[k],
                      expect_cycle[k], expect_data[k]);
      if (items != 5 || keyword != "mat") $fatal(1, "vector file: bad mat line");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  int cycle    = -1;
  int received = 0;
  int dones    = 0;
  int aborts   = 0;
  int errors   = 0;

  always @(posedge clk) begin
    if (mat_valid) begin
      if (received >= expect_count) begin
        $display("ERROR: unexpected matrix, pair %0d in cycle %0d", mat_pair, cycle);
        errors <= errors + 1;
      end else begin
        if (mat_pair != 8'(expect_pair[received]) || mat_norm != 32'(expect_norm[received])
            || mat_data != expect_data[received]) begin
          $display("ERROR: matrix %0d differs from the model", received);
          errors <= errors + 1;
        end
        if (cycle != expect_cycle[received]) begin
          $display("ERROR: matrix %0d in cycle %0d, expected %0d", received, cycle,
                   expect_cycle[received]);
          errors <= errors + 1;
        end
      end
      received <= received + 1;
    end
    if (field_done)  dones  <= dones + 1;
    if (field_abort) aborts <= aborts + 1;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string path;
    string keyword;
    int    cases;
    int    items;
    int    last_cycle;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    items = $fscanf(fd, "%s %d", keyword, cases);
    if (items != 2 || keyword != "cases") $fatal(1, "vector file: bad header");

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    for (int n = 0; n < cases; n++) begin
      read_case();
      received = 0;
      dones    = 0;
      aborts   = 0;

      @(posedge clk);
      #0.1;
      field_start = 1'b1;
      field_delay = 16'(delay_value);
      field_pairs = 9'(pairs_value);
      last_cycle  = 0;
      for (int r = 0; r < 4; r++) begin
        last_cycle = start[r] + word_count > last_cycle ? start[r] + word_count : last_cycle;
      end

      for (cycle = -1; cycle < last_cycle + 300; cycle++) begin
        @(posedge clk);
        #0.1;
        field_start = 1'b0;
        for (int r = 0; r < 4; r++) begin
          int j;
          j = cycle + 1 - start[r];
          word_valid[r] = j >= 0 && j < word_count;
          word_data[64 * r +: 64] = word_valid[r] ? words[r][j] : 64'd0;
        end
      end
      cycle = -1;

      if (received != expect_count || dones != (expect_status == 0 ? 1 : 0)
          || aborts != (expect_status == 1 ? 1 : 0)) begin
        $display("ERROR: case %0d: %0d matrices, %0d done, %0d abort; expected %0d, status %0d",
                 n, received, dones, aborts, expect_count, expect_status);
        errors++;
      end
      $display("case %0d: TAPS %0d d %0d lead %0d words: %0d matrices, done %0d abort %0d",
               n, TAPS, delay_value, lead, received, dones, aborts);
    end

    if (errors == 0 && cases > 0) begin
      $display("PASS tb_skew: %0d cases", cases);
    end else begin
      $fatal(1, "FAIL tb_skew: %0d errors", errors);
    end
    $finish;
  end

endmodule
