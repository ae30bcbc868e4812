// ===========================================================================
// tb_front.sv : FIFOs, correlator and tap select against the model
// ===========================================================================

`timescale 1ns / 1ps

module tb_front;

  parameter  int TAPS       = 4;
  localparam int MAX_WORDS  = 4096;
  localparam int MAX_MATS   = 16;
  localparam int FIELD_WAIT = 4000;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_sample = 1'b0;
  real  sample_half;
  real  core_half;

  // Both clocks start at a random phase, and the sample period is varied by a
  // fraction of a percent per run, so the crossings see many phase relations.
  bit  core_hold = 1'b0;
  int  seed;
  int  sample_trim;
  int  core_phase;
  int  sample_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    core_phase   = $urandom(seed);
    core_phase   = $urandom_range(0, 1000);
    sample_phase = $urandom_range(0, 2000);
    sample_trim  = $urandom_range(0, 400);
    core_half    = 0.588;
    sample_half  = 1.136 * (1.0 + (sample_trim - 200) * 1.0e-5);
    #(core_phase * 1.0e-3);
    forever begin
      #(core_half);
      if (!core_hold || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.001;
    #(sample_phase * 1.0e-3);
    forever #(sample_half) clk_sample = ~clk_sample;
  end

  logic core_rst   = 1'b1;
  logic sample_rst = 1'b1;
  logic corr_sample_rst = 1'b0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [3:0]    wr_valid = '0;
  logic [63:0]   wr_data [4];
  logic [3:0]    rd_valid;
  logic [255:0]  rd_data;
  logic [3:0]    rd_overflow;
  logic [15:0]   rd_drops [4];

  for (genvar r = 0; r < 4; r++) begin : g_fifo
    bft_fifo u_fifo (
      .clk_wr      (clk_sample),
      .wr_rst      (sample_rst),
      .wr_valid    (wr_valid[r]),
      .wr_data     (wr_data[r]),
      .clk_rd      (clk_core),
      .rd_rst      (core_rst),
      .rd_valid    (rd_valid[r]),
      .rd_data     (rd_data[64 * r +: 64]),
      .rd_overflow (rd_overflow[r]),
      .rd_drops    (rd_drops[r]),
      .scan_en     (1'b0)
    );
  end

  logic         field_start = 1'b0;
  logic [15:0]  field_delay = '0;
  logic [8:0]   field_pairs = '0;
  logic [1:0]   scale = 2'd3;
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
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (1'b0),
    .word_valid    (rd_valid),
    .word_data     (rd_data),
    .field_start   (field_start),
    .field_delay   (field_delay),
    .field_pairs   (field_pairs),
    .sample_rst    (corr_sample_rst),
    .overflow      (rd_overflow),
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
    .clk           (clk_core),
    .rst           (core_rst),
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
  // Field vectors
  // ---------------------------------------------------------------------------

  int           fd;
  int           field_count;
  int           delay_value;
  int           pairs_value;
  int           scale_value;
  int           event_kind;
  int           event_cycle;
  int           offset     [4];
  int           word_count [4];
  int           gap        [4][MAX_WORDS];
  logic [63:0]  words      [4][MAX_WORDS];
  int           expect_status;
  int           expect_count;
  int           expect_pair [MAX_MATS];
  longint       expect_norm [MAX_MATS];
  logic [511:0] expect_data [MAX_MATS];

  task automatic read_field();
    string keyword;
    int    chain;
    int    items;
    items = $fscanf(fd, "%s %d %d %d %d %d", keyword, delay_value, pairs_value, scale_value,
                    event_kind, event_cycle);
    if (items != 6 || keyword != "field") $fatal(1, "vector file: bad field line");
    for (int r = 0; r < 4; r++) begin
      items = $fscanf(fd, "%s %d %d %d", keyword, chain, offset[r], word_count[r]);
      if (items != 4 || keyword != "chain" || chain != r) $fatal(1, "vector file: bad chain line");
      if (word_count[r] > MAX_WORDS) $fatal(1, "vector file: too many words");
      for (int j = 0; j < word_count[r]; j++) begin
        items = $fscanf(fd, "%d %h", gap[r][j], words[r][j]);
        if (items != 2) $fatal(1, "vector file: bad word line");
      end
    end
    items = $fscanf(fd, "%s %d %d", keyword, expect_status, expect_count);
    if (items != 3 || keyword != "expect") $fatal(1, "vector file: bad expect line");
    for (int k = 0; k < expect_count; k++) begin
      items = $fscanf(fd, "%s %d %d %h", keyword, expect_pair[k], expect_norm[k], expect_data[k]);
      if (items != 4 || keyword != "mat") $fatal(1, "vector file: bad mat line");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sample streams
  // ---------------------------------------------------------------------------

  int stream_field = -1;
  int words_sent [4] = '{0, 0, 0, 0};
  int stream_done [4] = '{-1, -1, -1, -1};

  // Stimulus changes 100 ps after the sample edge, as a flop's output would.
  // A change exactly at the edge races the gated macro clock in the simulator.
  for (genvar r = 0; r < 4; r++) begin : g_stream
    initial begin
      wr_data[r] = '0;
      forever begin
        wait (stream_field > stream_done[r]);
        @(posedge clk_sample);
        repeat (offset[r]) @(posedge clk_sample);
        for (int j = 0; j < word_count[r]; j++) begin
          #0.1;
          wr_valid[r] = 1'b0;
          repeat (gap[r][j]) @(posedge clk_sample);
          #0.1;
          wr_valid[r] = 1'b1;
          wr_data[r]  = words[r][j];
          words_sent[r]++;
          @(posedge clk_sample);
        end
        #0.1;
        wr_valid[r] = 1'b0;
        wr_data[r]  = '0;
        @(posedge clk_sample);
        stream_done[r] = stream_field;
      end
    end
  end

  function automatic bit streams_idle();
    for (int r = 0; r < 4; r++) begin
      if (stream_done[r] != stream_field) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors       = 0;
  int matrices     = 0;
  int done_total   = 0;
  int abort_total  = 0;
  int overflows    = 0;
  int delivered    = 0;
  int matrix_base  = 0;
  int done_base    = 0;
  int abort_base   = 0;
  bit field_open   = 1'b0;
  int monitor_errors = 0;

  function automatic bit field_over();
    return (done_total - done_base) + (abort_total - abort_base) > 0;
  endfunction

  always @(posedge clk_core) begin
    int index;
    if (!core_rst) begin
      overflows <= overflows + rd_drops[0] + rd_drops[1] + rd_drops[2] + rd_drops[3];
      delivered <= delivered + $countones(rd_valid);
      if (mat_valid) begin
        index = matrices - matrix_base;
        matrices <= matrices + 1;
        if (!field_open || field_over()) begin
          $display("ERROR: mat_valid outside a field or after its end");
          monitor_errors <= monitor_errors + 1;
        end else if (index >= expect_count) begin
          $display("ERROR: matrix %0d (pair %0d) beyond the %0d expected", index, mat_pair,
                   expect_count);
          monitor_errors <= monitor_errors + 1;
        end else if (mat_pair != 8'(expect_pair[index]) || mat_norm != 32'(expect_norm[index])
                     || mat_data != expect_data[index]) begin
          $display("ERROR: matrix %0d: pair %0d norm %0d, expected pair %0d norm %0d%s", index,
                   mat_pair, mat_norm, expect_pair[index], expect_norm[index],
                   mat_data != expect_data[index] ? ", data differs" : "");
          monitor_errors <= monitor_errors + 1;
        end
      end
      if (field_done)  done_total  <= done_total + 1;
      if (field_abort) abort_total <= abort_total + 1;
      if ((field_done | field_abort) && field_over()) begin
        $display("ERROR: second end of field");
        monitor_errors <= monitor_errors + 1;
      end
      if (field_over() && field_active && !field_start) begin
        $display("ERROR: field_active after the end of the field");
        monitor_errors <= monitor_errors + 1;
      end
    end
  end

  int overflow_base;
  int delivered_base;
  int sent_base;

  function automatic int sent_total();
    return words_sent[0] + words_sent[1] + words_sent[2] + words_sent[3];
  endfunction

  task automatic check_field(int index);
    int dropped;
    int pulses;
    int want_done;
    int want_abort;
    int received;
    int dones;
    int aborts;
    received = matrices - matrix_base;
    dones    = done_total - done_base;
    aborts   = abort_total - abort_base;
    want_done  = (expect_status == 0 && event_kind != 1 && event_kind != 3) ? 1 : 0;
    want_abort = (expect_status == 1 || event_kind == 1 || event_kind == 3) ? 1 : 0;
    dropped    = (sent_total() - sent_base) - (delivered - delivered_base);
    pulses     = overflows - overflow_base;
    if (pulses != dropped || (event_kind == 3) != (dropped > 0)) begin
      $display("ERROR: field %0d: %0d words dropped and %0d overflow pulses", index, dropped,
               pulses);
      errors++;
    end
    if (dones != want_done || aborts != want_abort) begin
      $display("ERROR: field %0d: %0d field_done and %0d field_abort, expected %0d and %0d",
               index, dones, aborts, want_done, want_abort);
      errors++;
    end
    if (event_kind == 0 && received != expect_count) begin
      $display("ERROR: field %0d: %0d matrices, expected %0d", index, received, expect_count);
      errors++;
    end
    if (event_kind != 0 && received > expect_count) begin
      $display("ERROR: field %0d: %0d matrices, at most %0d expected", index, received,
               expect_count);
      errors++;
    end
    $display("field %0d: d %0d P %0d scale %0d event %0d: %0d of %0d matrices, done %0d abort %0d, %0d dropped",
             index, delay_value, pairs_value, scale_value, event_kind, received, expect_count,
             dones, aborts, dropped);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string path;
    string keyword;
    int    items;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    items = $fscanf(fd, "%s %d", keyword, field_count);
    if (items != 2 || keyword != "fields") $fatal(1, "vector file: bad header");

    repeat (8) @(posedge clk_sample);
    repeat (8) @(posedge clk_core);
    sample_rst = 1'b0;
    @(posedge clk_core);
    core_rst = 1'b0;
    repeat (4) @(posedge clk_core);

    for (int f = 0; f < field_count; f++) begin
      bit restart_next;
      read_field();

      // the rx valids are low for 20 ns before the report edge
      wait (streams_idle());
      #20;
      @(posedge clk_core);
      #0.1;
      field_start = 1'b1;
      field_delay = 16'(delay_value);
      field_pairs = 9'(pairs_value);
      scale       = 2'(scale_value);
      matrix_base    = matrices;
      overflow_base  = overflows;
      delivered_base = delivered;
      sent_base      = sent_total();
      done_base   = done_total;
      abort_base  = abort_total;
      field_open  = 1'b1;
      @(posedge clk_core);
      #0.1;
      field_start = 1'b0;
      #5;
      stream_field = f;

      if (event_kind == 1) begin
        repeat (event_cycle) @(posedge clk_core);
        #0.1;
        corr_sample_rst = 1'b1;
        repeat (3) @(posedge clk_core);
        #0.1;
        corr_sample_rst = 1'b0;
      end

      // With the core clock stopped for 400 ns the FIFOs fill and drop words.
      if (event_kind == 3) begin
        repeat (event_cycle) @(posedge clk_core);
        core_hold = 1'b1;
        #400;
        core_hold = 1'b0;
      end

      wait (streams_idle());

      // A restart follows a field whose streams were cut, without waiting for
      // an end, so the old field is still active at the next field_start.
      restart_next = event_kind == 2;
      if (!restart_next) begin
        for (int c = 0; c < FIELD_WAIT && !field_over(); c++) @(posedge clk_core);
        repeat (20) @(posedge clk_core);
      end else begin
        repeat (200) @(posedge clk_core);
        if (!field_active) begin
          $display("ERROR: field %0d is not active before its restart", f);
          errors++;
        end
      end
      check_field(f);
    end

    errors += monitor_errors;
    if (errors == 0 && field_count > 0) begin
      $display("PASS tb_front: %0d fields, %0d matrices", field_count, matrices);
    end else begin
      $fatal(1, "FAIL tb_front: %0d errors", errors);
    end
    $finish;
  end

endmodule
