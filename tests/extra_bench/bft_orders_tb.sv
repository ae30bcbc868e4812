// ===========================================================================
// bft_orders_tb.sv : requests that meet at the ports of bft
// ===========================================================================

`timescale 1ns / 1ps

module bft_orders_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_SCALE   = 12'h008;
  localparam logic [11:0] ADDR_SWEEPS  = 12'h004;
  localparam logic [11:0] ADDR_SNR     = 12'h00C;
  localparam logic [11:0] ADDR_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_FIELDS  = 12'h014;
  localparam logic [11:0] ADDR_REFUSED = 12'h018;
  localparam logic [11:0] ADDR_ABORTS  = 12'h01C;
  localparam logic [11:0] ADDR_HADDR   = 12'h030;
  localparam logic [11:0] ADDR_HDATA   = 12'h034;

  localparam int FIELD_ACTIVE = 0;
  localparam int ABORTED      = 8;
  localparam int REFUSED      = 9;

  localparam real SAMPLE_PERIOD = 2.272;
  localparam real REG_PERIOD    = 5.0;
  localparam real CORE_INPUT    = 0.2;
  localparam real SAMPLE_INPUT  = 0.4;
  localparam real REG_INPUT     = 1.0;
  localparam real QUIET_NS      = 20.0;
  localparam real PHASE_TOL     = 0.002;
  localparam real WATCHDOG_US   = 200.0;
  localparam int  REG_TIMEOUT   = 200;
  localparam int  PHASE_TRIES   = 2000;
  localparam int  BEATS         = 19;
  localparam int  TRIALS        = 12;
  localparam int  POSITIONS     = 12;

  // entries of pair 0 compared after each trial
  localparam int PROBES = 4;
  localparam int PROBE_ENTRY [PROBES] = '{0, 5, 10, 15};

  // case files of tests/cases/extra_front
  localparam int MAX_WORDS = 256;
  localparam logic [31:0]  CASE_MAGIC = 32'hBF7C_A5E0;
  localparam logic [31:0]  TRAILER32  = 32'hBF7E_0F32;
  localparam logic [63:0]  TRAILER64  = 64'hBF7E_0F64_BF7E_0F64;
  localparam logic [255:0] TRAILER256 = {8{32'hBF7E_0F25}};

  // =========================================================================
  // Block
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
    .scan_en      (1'b0),
    .scan_in      (8'd0),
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

  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic check_value(input logic [31:0] got, input logic [31:0] expected, input string what);
    checks++;
    if (got !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, expected));
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  realtime core_edge;

  initial begin
    clk_core = 1'b0;
    wait (core_period > 0.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    core_edge = $realtime;

  initial begin
    clk_sample = 1'b0;
    #0.377;
    forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
  end

  realtime sample_edge;

  always @(posedge clk_sample)
    sample_edge = $realtime;

  initial begin
    clk_reg = 1'b0;
    #1.731;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // Wait for an edge of the given clock that lies at the given time after
  // the last clk_core edge, so that a sequence started there meets the core
  // clock exactly as the sequence before it did.
  task automatic align(input bit sample, inout real phase, input string what);
    real offset;
    for (int tries = 0; tries < PHASE_TRIES; tries++) begin
      if (sample)
        @(posedge clk_sample);
      else
        @(posedge clk_reg);
      #0.001;
      offset = $realtime - 0.001 - core_edge;
      if (phase < 0.0)
        phase = offset;
      if (offset > phase - PHASE_TOL && offset < phase + PHASE_TOL)
        return;
    end
    fail($sformatf("%s: no %s edge %0.3f ns after a clk_core edge in %0d tries", what,
                   sample ? "clk_sample" : "clk_reg", phase, PHASE_TRIES));
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic settle();
    repeat (8) @(posedge clk_reg);
  endtask

  task automatic reset_all();
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    rst_reg_n    = 1'b0;
    #40.0;
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    rst_reg_n    = 1'b1;
    settle();
  endtask

  // =========================================================================
  // Register port
  // =========================================================================

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    #(REG_INPUT);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    @(posedge clk_reg);
    wait_cycles = 0;
    do begin
      @(negedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < REG_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address 0x%03h", addr));
    rdata = reg_rdata;
    @(posedge clk_reg);
    #(REG_INPUT);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_wdata = $urandom();
    wait_cycles = 0;
    do begin
      @(negedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after address 0x%03h", addr));
    @(posedge clk_reg);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    @(posedge clk_reg);
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge clk_reg);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check_value(data, expected, what);
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    taps = id[3:0];
    check(id[31:8] == 24'hBF7000 && id[7:4] <= 4'd1 && taps >= 2 && taps <= 8,
          $sformatf("ID reads 0x%08h, expected 0xBF7000RT with REVISION 0 or 1", id));
    $display("[%0t] ID 0x%08h, TAPS %0d", $time, id, taps);
  endtask

  // =========================================================================
  // Synchronizer report and sample words
  // =========================================================================

  realtime last_word_time;

  always @(posedge clk_sample)
    if (rx_valid[0] || rx_valid[1] || rx_valid[2] || rx_valid[3])
      last_word_time = $realtime + SAMPLE_INPUT;

  // One report cycle from the current time, sampled at the next clk_core edge.
  task automatic report_now(input int delay, input int pairs);
    sync_valid = 1'b1;
    sync_delay = delay[15:0];
    sync_pairs = pairs[8:0];
    @(posedge clk_core);
    #(CORE_INPUT);
    sync_valid = 1'b0;
    sync_delay = $urandom();
    sync_pairs = $urandom();
  endtask

  task automatic report(input int delay, input int pairs);
    do
      @(posedge clk_core);
    while (rx_valid[0] || rx_valid[1] || rx_valid[2] || rx_valid[3]
           || $realtime < last_word_time + QUIET_NS + 0.5);
    #(CORE_INPUT);
    report_now(delay, pairs);
  endtask

  // =========================================================================
  // Case and fields
  // =========================================================================

  logic [31:0]  cfg_mem  [16];
  logic [255:0] word_mem [MAX_WORDS];
  logic [63:0]  pkt_mem  [20];
  logic [31:0]  mat_mem  [17];
  int           case_delay;
  int           case_scale;
  int           case_sweeps;
  int           case_snr;
  int           field_words;

  // The weak case of bft_front_tb (one pair). Only the words up to the one
  // that holds the field's last needed sample are sent, so that the field's
  // last word is also the last word on the chains.
  task automatic load_case();
    string base;
    int    case_words;
    base = "tests/cases/extra_front/weak";
    cfg_mem[0]  = '0;
    cfg_mem[15] = '0;
    $readmemh({base, "_cfg.hex"}, cfg_mem);
    if (cfg_mem[0] !== CASE_MAGIC || cfg_mem[15] !== TRAILER32 || cfg_mem[2] !== 32'd1
        || taps < cfg_mem[7] || taps > cfg_mem[8]) begin
      fail($sformatf("case weak: settings file missing, damaged or without TAPS %0d", taps));
      return;
    end
    case_delay  = cfg_mem[1];
    case_words  = cfg_mem[3];
    case_scale  = cfg_mem[4];
    case_sweeps = cfg_mem[5];
    case_snr    = cfg_mem[6];
    field_words = (case_delay + (taps - 1) - (taps - 1) / 2 + 511) / 4 + 1;
    if (case_words >= MAX_WORDS || field_words > case_words) begin
      fail($sformatf("case weak: %0d words, %0d needed", case_words, field_words));
      return;
    end
    word_mem[case_words] = '0;
    $readmemh({base, "_rx.hex"}, word_mem);
    pkt_mem[BEATS] = '0;
    $readmemh($sformatf("%s_t%0d_pkt.hex", base, taps), pkt_mem);
    mat_mem[16] = '0;
    $readmemh($sformatf("%s_t%0d_mat.hex", base, taps), mat_mem);
    if (word_mem[case_words] !== TRAILER256 || pkt_mem[BEATS] !== TRAILER64 || mat_mem[16] !== TRAILER32)
      fail("case weak: a sample, packet or matrix file is missing or damaged");
    reg_write(ADDR_SCALE,  case_scale);
    reg_write(ADDR_SWEEPS, case_sweeps);
    reg_write(ADDR_SNR,    case_snr);
  endtask

  // The field's words from the aligned clk_sample edge on. The edge that
  // takes the last word is returned.
  task automatic send_words(input bit random, output realtime last_taken);
    for (int w = 0; w < field_words; w++) begin
      if (w > 0)
        @(posedge clk_sample);
      #(SAMPLE_INPUT);
      for (int c = 0; c < 4; c++) begin
        rx_valid[c] = 1'b1;
        rx_data[c]  = random ? {$urandom(), $urandom()} : word_mem[w][64 * c +: 64];
      end
    end
    @(posedge clk_sample);
    last_taken = $realtime;
    #(SAMPLE_INPUT);
    for (int c = 0; c < 4; c++)
      rx_valid[c] = 1'b0;
  endtask

  // Random words for subfield 0 of a field of two pairs, which writes a
  // random matrix into pair 0 and stays in collection.
  task automatic random_pair0();
    realtime unused;
    report(case_delay, 2);
    #5.0;
    @(posedge clk_sample);
    send_words(1'b1, unused);
  endtask

  task automatic read_probes(output logic [31:0] entries [PROBES]);
    for (int p = 0; p < PROBES; p++) begin
      reg_write(ADDR_HADDR, {20'd0, 4'(PROBE_ENTRY[p]), 8'd0});
      reg_read(ADDR_HDATA, entries[p]);
    end
  endtask

  // =========================================================================
  // Result stream
  // =========================================================================

  logic [63:0] beats [BEATS];
  int          beat_count;
  int          packets;
  bit          monitor_on;

  always @(negedge clk_core) begin
    if (monitor_on && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (beat_count < BEATS)
        beats[beat_count] = res_data;
      if (res_last !== (beat_count == BEATS - 1))
        fail($sformatf("res_last is %b on beat %0d", res_last, beat_count));
      beat_count++;
      if (res_last === 1'b1) begin
        packets++;
        beat_count = 0;
      end
    end
  end

  // Waits until no refinement runs or waits and no packet is pending, and
  // returns the packets seen since the count was last cleared.
  task automatic wait_packet(output int count, output bit packet_ok);
    logic [31:0] status;
    int          reads;
    repeat (200) @(posedge clk_core);
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end while (status[2:1] != 2'd0 && reads < 400);
    check(status[2:1] == 2'd0, $sformatf("the block did not become idle, STATUS 0x%08h", status));
    count   = packets;
    packet_ok = 1'b1;
    for (int b = 0; b < BEATS; b++)
      packet_ok &= beats[b] === pkt_mem[b];
    packets = 0;
  endtask

  // =========================================================================
  // Trials against the last matrix write
  // =========================================================================

  // Outcome of a trial: the last field aborted with pair 0 unchanged (0),
  // aborted with the new matrix in pair 0 (1), or completed with its packet
  // and the report refused or the reset without effect (2). Anything else
  // is -1.
  function automatic string outcome_name(input int outcome);
    case (outcome)
      0:       return "aborted, old matrix";
      1:       return "aborted, new matrix";
      2:       return "completed, packet";
      default: return "other";
    endcase
  endfunction

  // The outcomes must run from aborts with the old matrix to completions,
  // with exactly one abort with the new matrix between them.
  task automatic sequence_check(input int outcomes [TRIALS], input int count, input string what);
    int first_new;
    int first_done;
    first_new  = -1;
    first_done = -1;
    for (int t = 0; t < count; t++) begin
      if (outcomes[t] >= 1 && first_new < 0)
        first_new = t;
      if (outcomes[t] == 2 && first_done < 0)
        first_done = t;
    end
    check(outcomes[0] == 0, $sformatf("%s: the first trial is not an abort with the old matrix", what));
    check(first_done > 0, $sformatf("%s: no trial completed the field", what));
    check(first_done - first_new == 1,
          $sformatf("%s: %0d trials wrote the matrix and aborted the field, expected exactly 1",
                    what, first_done - first_new));
    if (first_new < 0 || first_done < 0)
      return;
    for (int t = 0; t < count; t++) begin
      int expected;
      expected = (t < first_new) ? 0 : (t < first_done) ? 1 : 2;
      check(outcomes[t] == expected,
            $sformatf("%s: trial %0d is %s, expected %s", what, t, outcome_name(outcomes[t]),
                      outcome_name(expected)));
    end
  endtask

  // Trials of one kind at successive clk_core edges (step) past the first
  // core edge after the last word. Each trial starts its words at the same
  // clk_sample phase, so the steps move the abort by exactly one core cycle
  // against the field's last matrix write.
  task automatic end_trials(input bit by_report, input int first_step, input string what);
    logic [31:0] old_entries [PROBES];
    logic [31:0] entries [PROBES];
    int          outcomes [TRIALS];
    int          count;
    int          completed;
    real         phase;
    phase     = -1.0;
    count     = 0;
    completed = 0;
    random_pair0();
    read_probes(old_entries);
    for (int t = 0; t < TRIALS && completed < 2; t++) begin
      realtime  last_taken;
      realtime  at;
      logic [31:0] aborts;
      logic [31:0] refused;
      logic [31:0] status;
      int       step;
      int       packet_count;
      bit       packet_ok;
      bit       same;
      bit       model;
      step = first_step + t;

      report(case_delay, 1);
      reg_write(ADDR_ABORTS, 0);
      reg_write(ADDR_REFUSED, 0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      packets = 0;
      align(1'b1, phase, what);
      send_words(1'b0, last_taken);

      // first clk_core edge after the last word, then the trial's edge
      @(posedge clk_core);
      repeat (step) @(posedge clk_core);
      at = $realtime;
      if (by_report) begin
        if (at < last_taken + SAMPLE_INPUT + QUIET_NS)
          fail($sformatf("%s: report at %0.3f ns breaks the quiet time of the sample valids", what,
                         at - last_taken));
        #(CORE_INPUT);
        report_now(case_delay, 1);
      end else begin
        #(0.3 * core_period);
        rst_sample_n = 1'b0;
        #20.0;
        rst_sample_n = 1'b1;
      end

      wait_packet(packet_count, packet_ok);
      settle();
      read_probes(entries);
      reg_read(ADDR_ABORTS, aborts);
      reg_read(ADDR_REFUSED, refused);
      reg_read(ADDR_STATUS, status);
      same  = 1'b1;
      model = 1'b1;
      for (int p = 0; p < PROBES; p++) begin
        same  &= entries[p] === old_entries[p];
        model &= entries[p] === mat_mem[PROBE_ENTRY[p]];
      end

      outcomes[t] = -1;
      if (by_report) begin
        // an accepted report aborts the field and leaves the new one in collection
        if (aborts == 1 && refused == 0 && packet_count == 0 && status[FIELD_ACTIVE] === 1'b1)
          outcomes[t] = same ? 0 : model ? 1 : -1;
        else if (aborts == 0 && refused == 1 && packet_count == 1 && packet_ok && model
                 && status[FIELD_ACTIVE] === 1'b0 && status[REFUSED] === 1'b1)
          outcomes[t] = 2;
      end else begin
        if (aborts == 1 && packet_count == 0 && status[ABORTED] === 1'b1)
          outcomes[t] = same ? 0 : model ? 1 : -1;
        else if (aborts == 0 && packet_count == 1 && packet_ok && model && status[ABORTED] === 1'b0)
          outcomes[t] = 2;
      end
      $display("[%0t] %s trial %0d: %0.3f ns after the last word, %s (ABORTS %0d, REFUSED %0d, %0d packets, STATUS 0x%08h)",
               $time, what, t, at - last_taken, outcome_name(outcomes[t]), aborts, refused,
               packet_count, status);
      if (packet_count > 0 && !packet_ok)
        $display("    packet beat 0 %016h, expected %016h", beats[0], pkt_mem[0]);
      count++;
      if (outcomes[t] == 2)
        completed++;

      // a written pair 0 gets a new random matrix for the next trial
      if (!same) begin
        random_pair0();
        read_probes(old_entries);
      end
    end
    sequence_check(outcomes, count, what);
  endtask

  // Estimated edge of the last matrix write, counted as the trials count:
  // the word crossing (one sample period and two core cycles) and the
  // pipeline of Correlator and tap select, section 9.
  function automatic int write_step();
    return int'($floor((SAMPLE_PERIOD + 2.0 * core_period) / core_period)) + 18 + 4 * taps;
  endfunction

  // =========================================================================
  // Run: report against the last matrix write
  // =========================================================================

  // The reports step by one core cycle past the field's end, from about
  // eight cycles before the write but never inside the quiet time.
  task automatic run_end_report();
    int first_step;
    load_case();
    first_step = write_step() - 7;
    if (first_step < int'($ceil((SAMPLE_INPUT + QUIET_NS) / core_period)))
      first_step = int'($ceil((SAMPLE_INPUT + QUIET_NS) / core_period));
    end_trials(1'b1, first_step, "report against the last write");
    $display("[%0t] done report against the last matrix write", $time);
  endtask

  // =========================================================================
  // Run: rst_sample_n against the last matrix write
  // =========================================================================

  // The first cycle of the sample reset in the core domain sweeps from well
  // before the write (the word crossing and the pipeline of Correlator and
  // tap select, section 9) to past the field's end.
  task automatic run_end_reset();
    int first_step;
    load_case();
    first_step = write_step() - 3 - 8;
    end_trials(1'b0, first_step, "rst_sample_n against the last write");
    $display("[%0t] done rst_sample_n against the last matrix write", $time);
  endtask

  // =========================================================================
  // Run: register accesses against events in the same cycle
  // =========================================================================

  // A report (accepted, or refused with no pairs) placed at the given
  // clk_core edge after the aligned clk_reg edge, one register period before
  // the edge that takes the access.
  task automatic access_against_report(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                       input int position, input int delay, input int pairs, inout real phase,
                                       output logic [31:0] rdata);
    align(1'b0, phase, "register access");
    fork
      reg_access(write, addr, wdata, rdata);
      begin
        repeat (position - 1) @(posedge clk_core);
        #(CORE_INPUT);
        report_now(delay, pairs);
      end
    join
  endtask

  // A read and a clearing write, each against a report at the same
  // successive positions. The read sees the event up to some position, and
  // must switch exactly once. The position at which the write first keeps
  // the event is the first at which the read misses it (the event wins) or
  // the next (the clear wins).
  task automatic read_and_clear(input logic [11:0] addr, input int pairs, input logic [31:0] clear_data,
                                input logic [31:0] mask, input bit event_wins, input string what);
    bit   seen [POSITIONS];
    bit   kept [POSITIONS];
    int   first_missed;
    int   first_kept;
    real  phase;
    phase = -1.0;
    for (int p = 1; p <= POSITIONS; p++) begin
      logic [31:0] previous;
      logic [31:0] data;
      reg_write(addr, clear_data);
      reg_read(addr, previous);
      access_against_report(1'b0, addr, '0, p, 20, pairs, phase, data);
      seen[p - 1] = (data & mask) !== (previous & mask);
      check(!seen[p - 1] || (data & mask) === (previous & mask) + (mask & -mask),
            $sformatf("%s: read 0x%08h after 0x%08h, one event expected", what, data, previous));
      reg_write(addr, clear_data);
      report(20, pairs);
      reg_read(addr, previous);
      check((previous & mask) === (mask & -mask), $sformatf("%s: 0x%08h after one report", what, previous));
      access_against_report(1'b1, addr, clear_data, p, 20, pairs, phase, data);
      reg_read(addr, data);
      kept[p - 1] = (data & mask) !== 0;
      check((data & mask) === 0 || (data & mask) === (mask & -mask),
            $sformatf("%s: 0x%08h after the clear, at most one event expected", what, data));
      $display("[%0t] %s, report at core edge %0d: read %s it, clear %s it", $time, what, p,
               seen[p - 1] ? "sees" : "misses", kept[p - 1] ? "keeps" : "loses");
    end
    first_missed = -1;
    first_kept   = -1;
    for (int p = 0; p < POSITIONS; p++) begin
      if (!seen[p] && first_missed < 0)
        first_missed = p;
      if (kept[p] && first_kept < 0)
        first_kept = p;
    end
    check(first_missed > 0 && first_kept > 0, $sformatf("%s: the event does not cross the access", what));
    for (int p = 0; p < POSITIONS; p++) begin
      check(seen[p] == (p < first_missed), $sformatf("%s: read outcome changes more than once", what));
      check(kept[p] == (p >= first_kept), $sformatf("%s: write outcome changes more than once", what));
    end
    check(first_kept == first_missed + (event_wins ? 0 : 1),
          $sformatf("%s: the write first keeps the event at position %0d, the read first misses it at %0d, so the %s wins",
                    what, first_kept + 1, first_missed + 1, (first_kept == first_missed) ? "event" : "clear"));
  endtask

  // Pair 0 written by a field of two pairs, which stays in collection.
  task automatic pair0_field(output logic [31:0] entries [PROBES]);
    realtime unused;
    #5.0;
    @(posedge clk_sample);
    send_words(1'b0, unused);
    repeat (100) @(posedge clk_core);
    read_probes(entries);
  endtask

  // A write to SCALE against the report that starts a field, at the same
  // positions as a read of FIELDS against the report. The field takes the
  // new scale from the position two after the first at which the read
  // misses the count, since the count follows the acceptance by one cycle
  // and a write executed in the acceptance cycle applies to the next field.
  task automatic scale_against_report();
    logic [31:0] entries_old [PROBES];
    logic [31:0] entries_new [PROBES];
    logic [31:0] entries [PROBES];
    logic [31:0] data;
    bit          seen [POSITIONS];
    bit          fresh [POSITIONS];
    int          first_missed;
    int          first_fresh;
    real         phase;
    int          new_scale;
    load_case();
    new_scale = case_scale - 1;
    check(case_scale >= 1, "case weak: no smaller scale to write");

    report(case_delay, 2);
    pair0_field(entries_old);
    for (int p = 0; p < PROBES; p++)
      check_value(entries_old[p], mat_mem[PROBE_ENTRY[p]], $sformatf("pair 0 entry %0d at the case scale", PROBE_ENTRY[p]));
    reg_write(ADDR_SCALE, new_scale);
    report(case_delay, 2);
    pair0_field(entries_new);
    for (int p = 0; p < PROBES; p++) begin
      logic signed [15:0] halves [2];
      halves[0] = entries_new[p][15:0];
      halves[1] = entries_new[p][31:16];
      for (int h = 0; h < 2; h++)
        if (halves[h] < 16'sd8191 && halves[h] > -16'sd8191)
          check((halves[h] >>> 1) == $signed(mat_mem[PROBE_ENTRY[p]][16 * h +: 16]),
                $sformatf("pair 0 entry %0d at scale %0d is not twice the entry at scale %0d", PROBE_ENTRY[p],
                          new_scale, case_scale));
    end

    phase = -1.0;
    for (int p = 1; p <= POSITIONS; p++) begin
      reg_write(ADDR_FIELDS, 0);
      access_against_report(1'b0, ADDR_FIELDS, '0, p, case_delay, 2, phase, data);
      seen[p - 1] = data != 0;
      reg_write(ADDR_SCALE, case_scale);
      access_against_report(1'b1, ADDR_SCALE, new_scale, p, case_delay, 2, phase, data);
      pair0_field(entries);
      fresh[p - 1] = 1'b1;
      for (int e = 0; e < PROBES; e++)
        fresh[p - 1] &= entries[e] === entries_new[e];
      if (!fresh[p - 1])
        for (int e = 0; e < PROBES; e++)
          check_value(entries[e], entries_old[e], $sformatf("SCALE against a report at core edge %0d: pair 0 entry %0d", p,
                                                            PROBE_ENTRY[e]));
      $display("[%0t] SCALE written against a report at core edge %0d: read %s it, field takes the %s scale", $time, p,
               seen[p - 1] ? "sees" : "misses", fresh[p - 1] ? "new" : "old");
    end
    first_missed = -1;
    first_fresh  = -1;
    for (int p = 0; p < POSITIONS; p++) begin
      if (!seen[p] && first_missed < 0)
        first_missed = p;
      if (fresh[p] && first_fresh < 0)
        first_fresh = p;
    end
    check(first_missed > 0 && first_fresh > 0, "SCALE against a report: the report does not cross the access");
    for (int p = 0; p < POSITIONS; p++) begin
      check(seen[p] == (p < first_missed), "SCALE against a report: read outcome changes more than once");
      check(fresh[p] == (p >= first_fresh), "SCALE against a report: scale taken changes more than once");
    end
    check(first_fresh == first_missed + 2,
          $sformatf("SCALE against a report: the field first takes the new scale at core edge %0d, the read first misses the count at %0d",
                    first_fresh + 1, first_missed + 1));
    $display("[%0t] done SCALE written against the report that starts a field", $time);
  endtask

  task automatic run_same_cycle();
    logic [31:0] data;

    // counter clear against its increment: the clear wins
    read_and_clear(ADDR_FIELDS, 1, 32'h0, 32'h0000_FFFF, 1'b0, "FIELDS clear against an accepted report");

    // sticky bit cleared in the cycle it is set: the set wins
    read_and_clear(ADDR_STATUS, 0, 32'h1 << REFUSED, 32'h1 << REFUSED, 1'b1,
                   "STATUS.REFUSED cleared against a refused report");
    $display("[%0t] done counter clear and sticky bit against their events", $time);

    // report while rst_sample_n holds the sample domain in reset, after the
    // reset has aborted the field left by the reports above
    rst_sample_n = 1'b0;
    #30.0;
    reg_write(ADDR_FIELDS, 0);
    reg_write(ADDR_ABORTS, 0);
    reg_write(ADDR_REFUSED, 0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    packets = 0;
    report(20, 1);
    repeat (20) @(posedge clk_core);
    reg_read(ADDR_STATUS, data);
    rst_sample_n = 1'b1;
    check(data[ABORTED] === 1'b1 && data[REFUSED] === 1'b0 && data[FIELD_ACTIVE] === 1'b0,
          $sformatf("report during rst_sample_n: STATUS 0x%08h, expected ABORTED alone", data));
    reg_expect(ADDR_FIELDS, 1, "FIELDS after a report during rst_sample_n");
    reg_expect(ADDR_ABORTS, 1, "ABORTS after a report during rst_sample_n");
    reg_expect(ADDR_REFUSED, 0, "REFUSED after a report during rst_sample_n");
    check(packets == 0, "report during rst_sample_n gave a packet");
    $display("[%0t] done report during rst_sample_n", $time);

    // a counter clear and a counter read, each met by rst_reg_n falling
    // just before its take, with three reports during the reset
    repeat (2) report(20, 1);
    reg_expect(ADDR_FIELDS, 3, "FIELDS before the clear across rst_reg_n");
    against_reg_reset(1'b1, data);
    reg_expect(ADDR_FIELDS, 0, "FIELDS after a clear taken again after rst_reg_n");
    against_reg_reset(1'b0, data);
    check_value(data, 3, "FIELDS read taken again after rst_reg_n");
    $display("[%0t] done counter clear and read across rst_reg_n", $time);

    scale_against_report();
  endtask

  task automatic against_reg_reset(input bit write, output logic [31:0] data);
    fork
      begin
        @(posedge clk_reg);
        reg_access(write, ADDR_FIELDS, '0, data);
      end
      begin
        @(posedge clk_reg);
        #(REG_PERIOD - REG_INPUT);
        rst_reg_n = 1'b0;
        for (int n = 0; n < 3; n++) begin
          repeat (4) @(posedge clk_core);
          #(CORE_INPUT);
          report_now(20, 1);
        end
        #30.0;
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // =========================================================================
  // Run: reports across the end of a sample reset's hold
  // =========================================================================

  localparam int  HOLD_SETTINGS   = 3;
  localparam real HOLD_LOW   [HOLD_SETTINGS] = '{20.0, 20.0, 47.0};
  localparam real HOLD_PHASE [HOLD_SETTINGS] = '{0.5, 0.3, 0.7};
  localparam int  HOLD_FIRST_EDGE = -3;
  localparam int  HOLD_LAST_EDGE  = 8;
  localparam int  HOLD_END_EDGE   = 3;
  localparam real CORE_GAP        = 0.2;
  localparam real SAMPLE_GAP      = 0.4;
  localparam real REPORT_TO_WORDS = 5.0;
  localparam real RESET_TO_WORDS  = 12.0;

  logic [31:0] hold_entries [PROBES];
  real         hold_step;
  int          hold_failed;
  string       hold_misses;

  // Distance from a time to the nearest edge of a clock, given one edge
  function automatic real edge_gap(input realtime at, input realtime origin, input real period);
    real offset;
    offset = at - origin;
    offset = offset - period * $floor(offset / period);
    return (offset < period - offset) ? offset : period - offset;
  endfunction

  function automatic bit model_matrix(input logic [31:0] entries [PROBES]);
    model_matrix = 1'b1;
    for (int p = 0; p < PROBES; p++)
      model_matrix &= entries[p] === mat_mem[PROBE_ENTRY[p]];
  endfunction

  // Pair 0 gets a random matrix from a field of two pairs, which the sample
  // reset then aborts.
  task automatic hold_refresh();
    logic [31:0] status;
    random_pair0();
    repeat (200) @(posedge clk_core);
    @(posedge clk_core);
    #(0.5 * core_period);
    rst_sample_n = 1'b0;
    #(HOLD_LOW[0]);
    rst_sample_n = 1'b1;
    settle();
    read_probes(hold_entries);
    reg_read(ADDR_STATUS, status);
    check(status[FIELD_ACTIVE] === 1'b0 && !model_matrix(hold_entries),
          $sformatf("sample reset hold: setup left STATUS 0x%08h, pair 0 %s the case's matrix", status,
                    model_matrix(hold_entries) ? "holds" : "does not hold"));
  endtask

  // One report, sampled at the given clk_core edge counted from the first
  // edge after rst_sample_n rises (1). Returns whether pair 0 must be
  // written again before the next trial.
  task automatic hold_trial(input int setting, input int edge_number, inout real phase, output bit refresh);
    logic [31:0] entries [PROBES];
    logic [31:0] fields;
    logic [31:0] aborts;
    logic [31:0] refused;
    logic [31:0] status;
    realtime     core_origin;
    realtime     sample_origin;
    realtime     fall_time;
    realtime     rise_time;
    realtime     report_edge;
    realtime     check_edge;
    realtime     hold_end;
    realtime     words_from;
    realtime     first_word;
    real         fall_at;
    real         rise_at;
    real         core_margin;
    real         sample_margin;
    real         rise_phase;
    int          fall_index;
    int          rise_index;
    int          packet_count;
    int          errors_before;
    bit          packet_ok;
    bit          planned_in_hold;
    bit          in_hold;
    bit          reported;
    bit          risen;
    bit          same;
    bit          model;
    string       what;

    what = $sformatf("sample reset hold, setting %0d, edge %0d", setting, edge_number);
    errors_before = errors;
    reg_write(ADDR_FIELDS, 0);
    reg_write(ADDR_ABORTS, 0);
    reg_write(ADDR_REFUSED, 0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    packets = 0;

    // fall and rise at the setting's phase in a core cycle, clear of clk_sample
    align(1'b1, phase, what);
    core_origin   = core_edge;
    sample_origin = sample_edge;
    fall_index = 2;
    while (edge_gap(core_origin + (fall_index + HOLD_PHASE[setting]) * hold_step, sample_origin,
                    SAMPLE_PERIOD) < SAMPLE_GAP)
      fall_index++;
    rise_index = fall_index + int'($ceil(HOLD_LOW[setting] / hold_step));
    while (edge_gap(core_origin + (rise_index + HOLD_PHASE[setting]) * hold_step, sample_origin,
                    SAMPLE_PERIOD) < SAMPLE_GAP)
      rise_index++;
    fall_at = core_origin + (fall_index + HOLD_PHASE[setting]) * hold_step;
    rise_at = core_origin + (rise_index + HOLD_PHASE[setting]) * hold_step;

    // The check cycle begins at the core edge after the sampling edge, and
    // the hold ends at the third core edge after the rise (Beamforming
    // training solver interface, sections 2 and 4.1).
    planned_in_hold = edge_number + 1 < HOLD_END_EDGE;
    reported = 1'b0;
    risen    = 1'b0;
    fork
      begin
        #(fall_at - $realtime);
        rst_sample_n = 1'b0;
        fall_time   = $realtime;
        core_margin = edge_gap(fall_time, core_edge, hold_step);
        sample_margin = edge_gap(fall_time, sample_edge, SAMPLE_PERIOD);
        #(rise_at - $realtime);
        rst_sample_n = 1'b1;
        rise_time  = $realtime;
        rise_phase = rise_time - core_edge;
        risen      = 1'b1;
        if (edge_gap(rise_time, core_edge, hold_step) < core_margin)
          core_margin = edge_gap(rise_time, core_edge, hold_step);
        if (edge_gap(rise_time, sample_edge, SAMPLE_PERIOD) < sample_margin)
          sample_margin = edge_gap(rise_time, sample_edge, SAMPLE_PERIOD);
        repeat (HOLD_END_EDGE) @(posedge clk_core);
        hold_end = $realtime;
      end
      begin
        repeat (rise_index + edge_number - 1) @(posedge clk_core);
        #(CORE_INPUT);
        check($realtime - CORE_INPUT + hold_step >= last_word_time + QUIET_NS,
              $sformatf("%s: report within %0.1f ns of the last word", what, QUIET_NS));
        report_now(case_delay, 1);
        report_edge = core_edge;
        reported    = 1'b1;
        @(posedge clk_core);
        check_edge = $realtime;
      end
      begin
        realtime unused;
        real     after_edge;
        real     word_at;
        wait (reported && (planned_in_hold || risen));
        words_from = report_edge + REPORT_TO_WORDS;
        if (!planned_in_hold && words_from < rise_time + RESET_TO_WORDS)
          words_from = rise_time + RESET_TO_WORDS;

        // first valids at that time, moved clear of clk_sample edges
        after_edge = words_from - sample_edge;
        after_edge = after_edge - SAMPLE_PERIOD * $floor(after_edge / SAMPLE_PERIOD);
        word_at = words_from;
        if (after_edge < SAMPLE_INPUT)
          word_at = words_from + SAMPLE_INPUT - after_edge;
        else if (SAMPLE_PERIOD - after_edge < SAMPLE_INPUT)
          word_at = words_from + SAMPLE_PERIOD - after_edge + SAMPLE_INPUT;
        #(word_at - SAMPLE_INPUT - $realtime);
        first_word = $realtime + SAMPLE_INPUT;
        send_words(1'b0, unused);
      end
    join
    if (edge_number == HOLD_FIRST_EDGE)
      $display("[%0t] hold %0d: rst_sample_n low %0.3f ns, rise %0.3f ns after clk_core and %0.3f ns after clk_sample",
               $time, setting, rise_time - fall_time, rise_phase,
               rise_time - sample_origin - SAMPLE_PERIOD * $floor((rise_time - sample_origin) / SAMPLE_PERIOD));

    // the placement the trial relies on
    in_hold = check_edge < hold_end;
    check(core_margin >= CORE_GAP && sample_margin >= SAMPLE_GAP,
          $sformatf("%s: a reset edge lies %0.3f ns from clk_core and %0.3f ns from clk_sample", what,
                    core_margin, sample_margin));
    check(rise_time - fall_time >= HOLD_LOW[setting] - 0.0005,
          $sformatf("%s: rst_sample_n low for %0.3f ns", what, rise_time - fall_time));
    check(in_hold == planned_in_hold,
          $sformatf("%s: check cycle at %0.3f ns, hold ends at %0.3f ns, expected %s the hold", what,
                    check_edge, hold_end, planned_in_hold ? "inside" : "after"));
    check(first_word >= report_edge + REPORT_TO_WORDS - 0.0005
          && (in_hold || first_word >= rise_time + RESET_TO_WORDS - 0.0005),
          $sformatf("%s: first word at %0.3f ns, report at %0.3f ns, rise at %0.3f ns", what, first_word,
                    report_edge, rise_time));

    wait_packet(packet_count, packet_ok);
    settle();
    read_probes(entries);
    reg_read(ADDR_FIELDS, fields);
    reg_read(ADDR_ABORTS, aborts);
    reg_read(ADDR_REFUSED, refused);
    reg_read(ADDR_STATUS, status);
    same  = 1'b1;
    for (int p = 0; p < PROBES; p++)
      same &= entries[p] === hold_entries[p];
    model = model_matrix(entries);

    // outcome against the check cycle
    check_value(fields, 1, {what, ": FIELDS"});
    check_value(refused, 0, {what, ": REFUSED"});
    check(status[FIELD_ACTIVE] === 1'b0, $sformatf("%s: field still in collection, STATUS 0x%08h", what, status));
    if (in_hold) begin
      check_value(aborts, 1, {what, ": ABORTS"});
      check(status[ABORTED] === 1'b1, $sformatf("%s: STATUS 0x%08h without ABORTED", what, status));
      check(packet_count == 0, $sformatf("%s: %0d packets from an aborted field", what, packet_count));
      check(same, $sformatf("%s: pair 0 changed by an aborted field", what));
    end else begin
      check_value(aborts, 0, {what, ": ABORTS"});
      check(status[ABORTED] === 1'b0, $sformatf("%s: STATUS 0x%08h with ABORTED", what, status));
      check(packet_count == 1 && packet_ok,
            $sformatf("%s: %0d packets, %s the case's packet", what, packet_count, packet_ok ? "matching" : "not matching"));
      check(model, $sformatf("%s: pair 0 does not hold the case's matrix", what));
    end

    $display("[%0t] hold %0d edge %2d: report %7.3f ns after the rise, check cycle %s, FIELDS +%0d, ABORTS +%0d, REFUSED +%0d, %0d packets%s, pair 0 %s, STATUS 0x%08h, %s",
             $time, setting, edge_number, report_edge - rise_time, in_hold ? "inside the hold" : "after the hold ",
             fields, aborts, refused, packet_count, (packet_count > 0) ? (packet_ok ? " (case)" : " (wrong)") : "",
             same ? "unchanged" : model ? "case matrix" : "other", status, (errors == errors_before) ? "pass" : "FAIL");
    if (errors != errors_before) begin
      hold_failed++;
      hold_misses = {hold_misses, $sformatf(" %0d/%0d", setting, edge_number)};
    end
    refresh = !same || status[FIELD_ACTIVE] !== 1'b0;
  endtask

  task automatic run_reset_hold();
    realtime first_edge;
    bit      refresh;
    int      trials;
    load_case();
    @(posedge clk_core);
    #0.001;
    first_edge = core_edge;
    repeat (100) @(posedge clk_core);
    #0.001;
    hold_step = (core_edge - first_edge) / 100.0;

    hold_failed = 0;
    hold_misses = "";
    trials      = 0;
    refresh     = 1'b1;
    for (int s = 0; s < HOLD_SETTINGS; s++) begin
      real phase;
      phase = -1.0;
      for (int n = HOLD_FIRST_EDGE; n <= HOLD_LAST_EDGE; n++) begin
        if (refresh)
          hold_refresh();
        hold_trial(s, n, phase, refresh);
        trials++;
      end
    end
    $display("[%0t] done sample reset hold: %0d of %0d trials failed%s%s", $time, hold_failed, trials,
             (hold_failed > 0) ? ", setting/edge" : "", hold_misses);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    $display("[%0t] FAIL watchdog: run %s still going after %0.0f us", $time, test_name, WATCHDOG_US);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    errors = 0;
    checks = 0;
    taps = 2;
    core_period = 0.0;
    core_edge = 0.0;
    packets = 0;
    beat_count = 0;
    monitor_on = 1'b0;
    last_word_time = 0;
    sample_edge = 0;
    rst_core_n = 1'b1;
    rst_sample_n = 1'b1;
    rst_reg_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      rx_valid[c] = 1'b0;
      rx_data[c]  = '0;
    end
    sync_valid = 1'b0;
    sync_delay = '0;
    sync_pairs = '0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "same_cycle";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] run %s, core period %0.3f ns", $time, test_name, core_period);

    reset_all();
    packets    = 0;
    beat_count = 0;
    monitor_on = 1'b1;
    read_id();
    case (test_name)
      "end_report": run_end_report();
      "end_reset":  run_end_reset();
      "same_cycle": run_same_cycle();
      "reset_hold": run_reset_hold();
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
