// ===========================================================================
// bft_corr_tb.sv : correlator corner cases of bft
// ===========================================================================

`timescale 1ns / 1ps

module bft_corr_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_SCALE   = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_FIELDS  = 12'h014;
  localparam logic [11:0] ADDR_REFUSED = 12'h018;
  localparam logic [11:0] ADDR_ABORTS  = 12'h01C;
  localparam logic [11:0] ADDR_HADDR   = 12'h030;
  localparam logic [11:0] ADDR_HDATA   = 12'h034;

  localparam int FIELD_ACTIVE = 0;
  localparam int ABORTED      = 8;

  localparam real SAMPLE_PERIOD = 2.272;
  localparam real REG_PERIOD    = 5.0;
  localparam real CORE_INPUT    = 0.2;
  localparam real SAMPLE_INPUT  = 0.4;
  localparam real REG_INPUT     = 1.0;
  localparam real QUIET_NS      = 25.0;
  localparam real WATCHDOG_US   = 120.0;
  localparam int  REG_TIMEOUT   = 200;

  // Ga, chip 0 in bit 127, a set bit is a chip of -1
  localparam logic [127:0] GA_CHIPS = 128'h6af365fc950c65fc950c9a03950c65fc;

  // =========================================================================
  // Ports of the block
  // =========================================================================

  logic        clk_core;
  logic        clk_sample;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_sample_n;
  logic        rst_reg_n;
  logic        rx_valid [4];
  logic [63:0] rx_data [4];
  logic        sync_valid;
  logic [15:0] sync_delay;
  logic [8:0]  sync_pairs;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bft dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .rst_reg_n    (rst_reg_n),
    .rx0_valid    (rx_valid[0]),
    .rx0_data     (rx_data[0]),
    .rx1_valid    (rx_valid[1]),
    .rx1_data     (rx_data[1]),
    .rx2_valid    (rx_valid[2]),
    .rx2_data     (rx_data[2]),
    .rx3_valid    (rx_valid[3]),
    .rx3_data     (rx_data[3]),
    .sync_valid   (sync_valid),
    .sync_delay   (sync_delay),
    .sync_pairs   (sync_pairs),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Run control
  // =========================================================================

  string test_name;
  real   core_period;
  int    errors;
  int    checks;
  int    taps;
  int    centre;
  int    scale;
  int    data_seed;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  task automatic check_value(input logic [31:0] got, input logic [31:0] expected, input string what);
    checks++;
    if (got !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, expected));
  endtask

  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, WATCHDOG_US));
    $display("BENCH FAIL");
    $finish;
  end

  // =========================================================================
  // Clocks
  // =========================================================================

  // The core clock stops low while core_clock_on is 0.
  bit core_clock_on = 1'b1;

  initial begin
    clk_core = 1'b0;
    #0.371;
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || clk_core)
        clk_core = ~clk_core;
    end
  end

  initial begin
    clk_sample = 1'b0;
    #0.853;
    forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    clk_reg = 1'b0;
    #1.609;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // =========================================================================
  // Register port
  // =========================================================================

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int count;
    @(posedge clk_reg);
    #(REG_INPUT);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    count = 0;
    do begin
      @(negedge clk_reg);
      count++;
    end while (!reg_ack && count < REG_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("register access to 0x%03h: no acknowledge", addr));
    rdata = reg_rdata;
    @(posedge clk_reg);
    #(REG_INPUT);
    reg_req = 1'b0;
    count = 0;
    do begin
      @(negedge clk_reg);
      count++;
    end while (reg_ack && count < REG_TIMEOUT);
    if (reg_ack)
      fail($sformatf("register access to 0x%03h: acknowledge stays high", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check_value(data, expected, what);
  endtask

  // =========================================================================
  // Reset and identity
  // =========================================================================

  task automatic reset_all();
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    rst_reg_n    = 1'b0;
    #40.0;
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    rst_reg_n    = 1'b1;
    repeat (8) @(posedge clk_reg);
  endtask

  // TAPS comes from ID, and the revision field is left unchecked because it
  // differs between the layouts.
  task automatic read_setup();
    logic [31:0] id;
    logic [31:0] value;
    reg_read(ADDR_ID, id);
    taps   = id[3:0];
    centre = (taps - 1) / 2;
    checks++;
    if (id[31:8] != 24'hBF7000 || taps < 2 || taps > 8)
      fail($sformatf("ID reads 0x%08h", id));
    reg_read(ADDR_SCALE, value);
    scale = value[1:0];
    $display("[%0t] ID 0x%08h, TAPS %0d, SCALE %0d", $time, id, taps, scale);
  endtask

  // =========================================================================
  // Training samples
  // =========================================================================

  // Word i of chain c after the report, a fixed pseudo-random function.
  function automatic logic [63:0] word_of(input int chain, input int index);
    logic [63:0] x;
    x = {32'(index), 16'(chain), 16'(data_seed)} ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int sample_i(input int chain, input int index);
    logic [63:0] word;
    word = word_of(chain, index / 4);
    return int'($signed(word[16 * (index % 4) +: 8]));
  endfunction

  function automatic int sample_q(input int chain, input int index);
    logic [63:0] word;
    word = word_of(chain, index / 4);
    return int'($signed(word[16 * (index % 4) + 8 +: 8]));
  endfunction

  function automatic int saturate(input int value);
    int shifted;
    shifted = value >>> scale;
    if (shifted > 8191)
      return 8191;
    if (shifted < -8191)
      return -8191;
    return shifted;
  endfunction

  // Scaled matrix of one pair at the strongest tap, lowest tap on a tie.
  logic [31:0] expected [16];

  task automatic expect_matrix(input int delay, input int pair);
    longint best;
    for (int k = 0; k < taps; k++) begin
      logic [31:0] entry [16];
      longint      energy;
      energy = 0;
      for (int r = 0; r < 4; r++) begin
        int slot_i [4];
        int slot_q [4];
        int base;
        base = delay + k - centre + 512 * pair;
        for (int s = 0; s < 4; s++) begin
          slot_i[s] = 0;
          slot_q[s] = 0;
          for (int n = 0; n < 128; n++) begin
            if (GA_CHIPS[127 - n]) begin
              slot_i[s] -= sample_i(r, base + 128 * s + n);
              slot_q[s] -= sample_q(r, base + 128 * s + n);
            end else begin
              slot_i[s] += sample_i(r, base + 128 * s + n);
              slot_q[s] += sample_q(r, base + 128 * s + n);
            end
          end
        end
        for (int t = 0; t < 4; t++) begin
          int sum_i;
          int sum_q;
          int y_i;
          int y_q;
          sum_i = 0;
          sum_q = 0;
          for (int s = 0; s < 4; s++) begin
            if ($countones(t & s) % 2 == 1) begin
              sum_i -= slot_i[s];
              sum_q -= slot_q[s];
            end else begin
              sum_i += slot_i[s];
              sum_q += slot_q[s];
            end
          end
          y_i = saturate(sum_i);
          y_q = saturate(sum_q);
          energy += longint'(y_i * y_i) + longint'(y_q * y_q);
          entry[4 * r + t] = {y_q[15:0], y_i[15:0]};
        end
      end
      if (k == 0 || energy > best) begin
        best = energy;
        expected = entry;
      end
    end
  endtask

  task automatic check_matrix(input int delay, input int pair, input string what);
    logic [31:0] data;
    expect_matrix(delay, pair);
    for (int e = 0; e < 16; e++) begin
      reg_write(ADDR_HADDR, {20'd0, 4'(e), 8'(pair)});
      reg_read(ADDR_HDATA, data);
      check_value(data, expected[e], $sformatf("%s: pair %0d entry %0d", what, pair, e));
    end
  endtask

  // Words up to the one holding the last sample of the last tap in a field.
  function automatic int field_words(input int delay, input int pairs);
    return (delay + taps - 1 - centre + 512 * pairs - 1) / 4 + 1;
  endfunction

  // =========================================================================
  // Report and streams
  // =========================================================================

  realtime last_word_time;

  // The rx valids are quiet around the core edge that samples the report.
  task automatic report(input int delay, input int pairs);
    while ($realtime < last_word_time + QUIET_NS)
      @(posedge clk_core);
    @(posedge clk_core);
    #(CORE_INPUT);
    sync_valid = 1'b1;
    sync_delay = 16'(delay);
    sync_pairs = 9'(pairs);
    @(posedge clk_core);
    #(CORE_INPUT);
    sync_valid = 1'b0;
    sync_delay = '0;
    sync_pairs = '0;
    #10.0;
  endtask

  // Words 0 to count-1 on all four chains at the sample rate. At word
  // stop_at the core clock stops for stop_words sample periods, so that
  // every FIFO then delivers a word in each core cycle until it has caught up.
  task automatic stream(input int count, input int stop_at, input int stop_words);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_sample);
      #(SAMPLE_INPUT);
      if (i == stop_at)
        core_clock_on = 1'b0;
      if (i == stop_at + stop_words)
        core_clock_on = 1'b1;
      for (int c = 0; c < 4; c++) begin
        rx_valid[c] = 1'b1;
        rx_data[c]  = word_of(c, i);
      end
    end
    @(posedge clk_sample);
    #(SAMPLE_INPUT);
    core_clock_on = 1'b1;
    for (int c = 0; c < 4; c++) begin
      rx_valid[c] = 1'b0;
      rx_data[c]  = '0;
    end
    last_word_time = $realtime;
  endtask

  task automatic wait_field_end(input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end while (status[FIELD_ACTIVE] && reads < 100);
    checks++;
    if (status[FIELD_ACTIVE])
      fail($sformatf("%s: field still active", what));
    checks++;
    if (status[ABORTED])
      fail($sformatf("%s: STATUS.ABORTED set", what));
  endtask

  // A whole field, then every matrix that it wrote.
  task automatic full_field(input int delay, input int pairs, input int stop_at, input int stop_words,
                            input int fields, input string what);
    report(delay, pairs);
    stream(field_words(delay, pairs), stop_at, stop_words);
    wait_field_end(what);
    reg_expect(ADDR_FIELDS, fields, {what, ": FIELDS"});
    reg_expect(ADDR_REFUSED, 0, {what, ": REFUSED"});
    reg_expect(ADDR_ABORTS, 0, {what, ": ABORTS"});
    for (int m = 0; m < pairs; m++)
      check_matrix(delay, m, what);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // A delay above 16,384 samples, so the start position counts down through
  // its upper bits before the first subfield.
  task automatic run_long_delay();
    full_field(16390, 2, -1, 0, 1, "long delay");
  endtask

  // 256 subfields, the largest count, so the subfield index reaches its top
  // bit. Three subfields are sent and the field stays in collection.
  task automatic run_all_pairs();
    logic [31:0] status;
    int          delay;
    delay = 70;
    report(delay, 256);
    stream(field_words(delay, 3) + 4, -1, 0);
    repeat (200) @(posedge clk_core);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (!status[FIELD_ACTIVE] || status[ABORTED])
      fail($sformatf("256 subfields: STATUS 0x%08h after three subfields", status));
    reg_expect(ADDR_FIELDS, 1, "256 subfields: FIELDS");
    reg_expect(ADDR_ABORTS, 0, "256 subfields: ABORTS");
    for (int m = 0; m < 3; m++)
      check_matrix(delay, m, "256 subfields");
  endtask

  // The core clock stops in the second subfield and the FIFOs fill up to
  // 30 words, which the correlator then takes in consecutive core cycles.
  task automatic run_core_stop();
    full_field(75, 3, 150, 30, 1, "core clock stop");
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin : main
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    rst_reg_n    = 1'b0;
    sync_valid   = 1'b0;
    sync_delay   = '0;
    sync_pairs   = '0;
    res_ready    = 1'b1;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
    for (int c = 0; c < 4; c++) begin
      rx_valid[c] = 1'b0;
      rx_data[c]  = '0;
    end
    errors = 0;
    checks = 0;
    last_word_time = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "long_delay";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("data=%d", data_seed))
      data_seed = 1;
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] run %s, data %0d, core period %0.3f ns", $time, test_name, data_seed, core_period);

    reset_all();
    read_setup();
    case (test_name)
      "long_delay": run_long_delay();
      "all_pairs":  run_all_pairs();
      "core_stop":  run_core_stop();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk_core);
    $display("[%0t] run %s: %0d checks, %0d failed", $time, test_name, checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
