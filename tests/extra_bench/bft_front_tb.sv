// ===========================================================================
// bft_front_tb.sv : registers, sample reset and capacity score of bft
// ===========================================================================

`timescale 1ns / 1ps

module bft_front_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_SWEEPS    = 12'h004;
  localparam logic [11:0] ADDR_SCALE     = 12'h008;
  localparam logic [11:0] ADDR_SNR       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_FIELDS    = 12'h014;
  localparam logic [11:0] ADDR_REFUSED   = 12'h018;
  localparam logic [11:0] ADDR_ABORTS    = 12'h01C;
  localparam logic [11:0] ADDR_OVERFLOWS = 12'h020;
  localparam logic [11:0] ADDR_HADDR     = 12'h030;
  localparam logic [11:0] ADDR_HDATA     = 12'h034;

  localparam int FIELD_ACTIVE = 0;
  localparam int ABORTED      = 8;
  localparam int REFUSED      = 9;
  localparam int CFG_ERROR    = 10;
  localparam int OVERFLOW     = 11;

  localparam real SAMPLE_PERIOD = 2.272;
  localparam real REG_PERIOD    = 5.0;
  localparam real CORE_INPUT    = 0.2;
  localparam real SAMPLE_INPUT  = 0.4;
  localparam real REG_INPUT     = 1.0;
  localparam real QUIET_NS      = 20.0;
  localparam real WATCHDOG_US   = 120.0;
  localparam int  REG_TIMEOUT   = 200;
  localparam int  BEATS         = 19;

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

  initial begin
    clk_core = 1'b0;
    wait (core_period > 0.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_sample = 1'b0;
    #0.377;
    forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    clk_reg = 1'b0;
    #1.731;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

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
    @(posedge clk_reg);
    #(REG_INPUT);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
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

  // Sticky bits 8 to 11 and the three state bits, with DONE (bit 12) masked,
  // which only metal revision 1 and its derivatives have.
  task automatic status_expect(input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    check_value(data & ~32'h0000_1000, expected, {what, ": STATUS"});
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

  task automatic report(input int delay, input int pairs);
    do
      @(posedge clk_core);
    while (rx_valid[0] || rx_valid[1] || rx_valid[2] || rx_valid[3]
           || $realtime < last_word_time + QUIET_NS + 0.5);
    #(CORE_INPUT);
    sync_valid = 1'b1;
    sync_delay = delay[15:0];
    sync_pairs = pairs[8:0];
    @(posedge clk_core);
    #(CORE_INPUT);
    sync_valid = 1'b0;
    sync_delay = $urandom();
    sync_pairs = $urandom();
  endtask

  // Random words on all chains from the next sample edge, until stopped.
  // The valids are left alone while no stream runs, for case_field.
  bit stream_on;

  initial begin : sample_source
    bit driving;
    driving = 1'b0;
    forever begin
      @(posedge clk_sample);
      #(SAMPLE_INPUT);
      if (stream_on || driving) begin
        for (int c = 0; c < 4; c++) begin
          rx_valid[c] = stream_on;
          rx_data[c]  = stream_on ? {$urandom(), $urandom()} : rx_data[c];
        end
        driving = stream_on;
      end
    end
  end

  // =========================================================================
  // Cases
  // =========================================================================

  logic [31:0]  cfg_mem  [16];
  logic [255:0] word_mem [MAX_WORDS];
  logic [63:0]  pkt_mem  [20];
  logic [31:0]  mat_mem  [17];
  int           case_delay;
  int           case_words;
  int           case_scale;
  int           case_sweeps;
  int           case_snr;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/extra_front/", name};
    cfg_mem[0]  = '0;
    cfg_mem[15] = '0;
    $readmemh({base, "_cfg.hex"}, cfg_mem);
    if (cfg_mem[0] !== CASE_MAGIC || cfg_mem[15] !== TRAILER32 || cfg_mem[2] !== 32'd1
        || taps < cfg_mem[7] || taps > cfg_mem[8]) begin
      fail($sformatf("case %s: settings file missing, damaged or without TAPS %0d", name, taps));
      return;
    end
    case_delay  = cfg_mem[1];
    case_words  = cfg_mem[3];
    case_scale  = cfg_mem[4];
    case_sweeps = cfg_mem[5];
    case_snr    = cfg_mem[6];
    if (case_words >= MAX_WORDS) begin
      fail($sformatf("case %s: %0d words do not fit", name, case_words));
      return;
    end
    word_mem[case_words] = '0;
    $readmemh({base, "_rx.hex"}, word_mem);
    pkt_mem[BEATS] = '0;
    $readmemh($sformatf("%s_t%0d_pkt.hex", base, taps), pkt_mem);
    mat_mem[16] = '0;
    $readmemh($sformatf("%s_t%0d_mat.hex", base, taps), mat_mem);
    if (word_mem[case_words] !== TRAILER256 || pkt_mem[BEATS] !== TRAILER64 || mat_mem[16] !== TRAILER32)
      fail($sformatf("case %s: a sample, packet or matrix file is missing or damaged", name));
  endtask

  // The case's words (or random ones) on all four chains, from the first
  // sample edge 5 ns after the report.
  task automatic case_field(input bit random = 1'b0);
    report(case_delay, 1);
    #5.0;
    for (int w = 0; w < case_words; w++) begin
      @(posedge clk_sample);
      #(SAMPLE_INPUT);
      for (int c = 0; c < 4; c++) begin
        rx_valid[c] = 1'b1;
        rx_data[c]  = random ? {$urandom(), $urandom()} : word_mem[w][64 * c +: 64];
      end
    end
    @(posedge clk_sample);
    #(SAMPLE_INPUT);
    for (int c = 0; c < 4; c++)
      rx_valid[c] = 1'b0;
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    int          reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      reads++;
    end while (data[2:0] != 3'd0 && reads < 400);
    check(data[2:0] == 3'd0, $sformatf("%s: the block did not become idle, STATUS 0x%08h", what, data));
  endtask

  task automatic read_matrix(output logic [31:0] entries [16]);
    for (int e = 0; e < 16; e++) begin
      reg_write(ADDR_HADDR, {20'd0, 4'(e), 8'd0});
      reg_read(ADDR_HDATA, entries[e]);
    end
  endtask

  // =========================================================================
  // Result stream
  // =========================================================================

  logic [63:0] beats [BEATS];
  int          beat_count;
  int          packets;
  bit          monitor_on;

  // Outputs count only once the first reset has acted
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

  task automatic expect_packet(input string what);
    int cycles;
    int bad;
    cycles = 0;
    while (packets == 0 && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
    end
    checks++;
    if (packets != 1) begin
      fail($sformatf("%s: %0d packets after %0d core cycles, expected 1", what, packets, cycles));
      return;
    end
    bad = 0;
    for (int b = 0; b < BEATS; b++)
      if (beats[b] !== pkt_mem[b]) begin
        bad++;
        $display("    beat %2d: got %016h expected %016h", b, beats[b], pkt_mem[b]);
      end
    if (bad != 0)
      fail($sformatf("%s: packet differs from the model in %0d of 19 beats", what, bad));
    else
      $display("[%0t] ok   %s: packet matches (score 0x%08h)", $time, what, beats[0][63:32]);
    packets = 0;
  endtask

  // =========================================================================
  // Run: registers
  // =========================================================================

  task automatic run_registers();
    int count;

    // SWEEPS compares the whole word
    reg_write(ADDR_SWEEPS, 32'd2);
    for (int b = 3; b < 32; b++) begin
      logic [31:0] value;
      value = (32'd1 << b) | 32'($urandom_range(1, 4));
      reg_write(ADDR_SWEEPS, value);
      reg_expect(ADDR_SWEEPS, 32'd2, $sformatf("SWEEPS after a write of 0x%08h", value));
      status_expect(32'h0000_0400, $sformatf("CFG_ERROR after a write of 0x%08h to SWEEPS", value));
      reg_write(ADDR_STATUS, 32'h0000_0400);
    end
    reg_write(ADDR_SWEEPS, 32'd3);
    reg_expect(ADDR_SWEEPS, 32'd3, "SWEEPS after a write of 3");
    status_expect(32'd0, "after the SWEEPS writes");
    $display("[%0t] ok   SWEEPS refuses 1 to 4 with any of bits 31:3 set", $time);

    // Counters past bit 5
    count = 0;
    for (int n = 0; n < 70; n++) begin
      report(8, 0);
      count++;
      if (count == 33 || count == 70)
        reg_expect(ADDR_REFUSED, count, $sformatf("REFUSED after %0d refused reports", count));
    end
    status_expect(32'h0000_0200, "after the refused reports");
    for (int n = 1; n <= 40; n++) begin
      report(8 + n, 2);
      repeat (3) @(posedge clk_core);
      if (n == 33 || n == 40) begin
        reg_expect(ADDR_FIELDS, n, $sformatf("FIELDS after %0d reports", n));
        reg_expect(ADDR_ABORTS, n - 1, $sformatf("ABORTS after %0d reports", n));
      end
    end
    reg_expect(ADDR_REFUSED, 70, "REFUSED after the fields");
    reg_write(ADDR_REFUSED, 32'hFFFF_FFFF);
    reg_expect(ADDR_REFUSED, 0, "REFUSED after its clear");
    $display("[%0t] ok   REFUSED, FIELDS and ABORTS count past 32", $time);
  endtask

  // =========================================================================
  // Run: sample reset
  // =========================================================================

  // Words keep arriving through a long rst_sample_n. Its FIFOs drop them
  // while in reset and take words again after it, so none overflows.
  task automatic run_sample_reset();
    logic [31:0] data;

    stream_on = 1'b1;
    #200.0;
    rst_sample_n = 1'b0;
    #300.0;
    rst_sample_n = 1'b1;
    #200.0;
    stream_on = 1'b0;
    settle();
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after words through rst_sample_n");
    status_expect(32'd0, "after words through rst_sample_n");
    reg_expect(ADDR_ABORTS, 0, "ABORTS after rst_sample_n with no field");

    // A field in collection is aborted
    report(10, 3);
    stream_on = 1'b1;
    #100.0;
    reg_read(ADDR_STATUS, data);
    check(data[FIELD_ACTIVE] === 1'b1, "a field is not in collection after its report");
    rst_sample_n = 1'b0;
    #100.0;
    rst_sample_n = 1'b1;
    #100.0;
    stream_on = 1'b0;
    settle();
    status_expect(32'h0000_0100, "after rst_sample_n during a field");
    reg_expect(ADDR_ABORTS, 1, "ABORTS after rst_sample_n during a field");
    reg_expect(ADDR_FIELDS, 1, "FIELDS after rst_sample_n during a field");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after rst_sample_n during a field");
    $display("[%0t] ok   rst_sample_n drops words without overflow and aborts a field", $time);
  endtask

  // =========================================================================
  // Run: capacity
  // =========================================================================

  task automatic run_capacity();
    logic [31:0] data;
    load_case("weak");
    reg_write(ADDR_SCALE,  case_scale);
    reg_write(ADDR_SWEEPS, case_sweeps);
    reg_write(ADDR_SNR,    case_snr);
    case_field();
    expect_packet("weak third singular value at SNR 0");
    for (int e = 0; e < 16; e++) begin
      reg_write(ADDR_HADDR, {20'd0, 4'(e), 8'd0});
      reg_read(ADDR_HDATA, data);
      check_value(data, mat_mem[e], $sformatf("HDATA pair 0 entry %0d", e));
    end
    status_expect(32'd0, "after the packet");
    reg_expect(ADDR_FIELDS, 1, "FIELDS after the field");
  endtask

  // =========================================================================
  // Run: abort window
  // =========================================================================

  // rst_sample_n falls at steps of 1 ns around the end of a field, so one
  // step aborts it in the cycle of its last matrix load. The matrix of pair 0
  // is then either unchanged or the model's, and a packet follows only a
  // field that was not aborted.
  task automatic run_abort_window();
    logic [31:0] old_entries [16];
    logic [31:0] new_entries [16];
    logic [31:0] aborts;
    realtime     last_word;
    load_case("weak");
    reg_write(ADDR_SCALE,  case_scale);
    reg_write(ADDR_SWEEPS, case_sweeps);
    reg_write(ADDR_SNR,    case_snr);
    for (int step = -2; step <= 10; step++) begin
      bit same;
      bit model;
      case_field(1'b1);
      wait_idle("random field");
      read_matrix(old_entries);
      reg_write(ADDR_ABORTS, 0);
      packets = 0;

      fork
        case_field();
        begin
          wait (rx_valid[0] === 1'b1);
          last_word = $realtime + (case_words - 1) * SAMPLE_PERIOD;
          #(last_word - $realtime + 4.0 + step);
          rst_sample_n = 1'b0;
          #20.0;
          rst_sample_n = 1'b1;
        end
      join
      settle();
      wait_idle("weak field");
      read_matrix(new_entries);
      reg_read(ADDR_ABORTS, aborts);

      same  = 1'b1;
      model = 1'b1;
      for (int e = 0; e < 16; e++) begin
        same  &= new_entries[e] === old_entries[e];
        model &= new_entries[e] === mat_mem[e];
      end
      check(same || model, $sformatf("abort %0d ns: pair 0 holds neither its old matrix nor the model's", step));
      check(aborts == 0 || packets == 0,
            $sformatf("abort %0d ns: the aborted field gave %0d packets", step, packets));
      check(aborts == 1 || (model && packets == 1),
            $sformatf("abort %0d ns: a field that was not aborted gave %0d packets", step, packets));
    end
    $display("[%0t] ok   rst_sample_n at the end of a field", $time);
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
    packets = 0;
    beat_count = 0;
    monitor_on = 1'b0;
    last_word_time = 0;
    stream_on = 1'b0;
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
      test_name = "registers";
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
      "registers":    run_registers();
      "sample_reset": run_sample_reset();
      "capacity":     run_capacity();
      "abort_window": run_abort_window();
      default:        fail($sformatf("unknown test %s", test_name));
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
