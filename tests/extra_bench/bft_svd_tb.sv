// ===========================================================================
// bft_svd_tb.sv : refinement cases of the SVD engine at the ports
// ===========================================================================

`timescale 1ns / 1ps

module bft_svd_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_SWEEPS = 12'h004;
  localparam logic [11:0] ADDR_SCALE  = 12'h008;
  localparam logic [11:0] ADDR_SNR    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_FIELDS = 12'h014;

  localparam int STATUS_DONE = 12;

  localparam real SAMPLE_PERIOD = 2.272;
  localparam real REG_PERIOD    = 5.0;
  localparam real RESET_NS      = 40.0;
  localparam real QUIET_NS      = 25.0;
  localparam real WATCHDOG_US   = 80.0;

  localparam int MAX_WORDS    = 6144;
  localparam int BEATS        = 19;
  localparam int PACKET_WAIT  = 20000;
  localparam int ACK_WAIT     = 200;

  localparam logic [31:0]  CASE_MAGIC = 32'hBF7C_A5E0;
  localparam logic [31:0]  TRAILER32  = 32'hBF7E_0F32;
  localparam logic [63:0]  TRAILER64  = 64'hBF7E_0F64_BF7E_0F64;
  localparam logic [255:0] TRAILER256 = {8{32'hBF7E_0F25}};

  // =========================================================================
  // Ports of the block
  // =========================================================================

  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        rx_valid [4];
  logic [63:0] rx_data [4];
  logic        sync_valid = 1'b0;
  logic [15:0] sync_delay = '0;
  logic [8:0]  sync_pairs = '0;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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
  // Checks
  // =========================================================================

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  task automatic expect_value(input logic [31:0] got, input logic [31:0] expected, input string what);
    if (got !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, expected));
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  real core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    #0.413;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.907;
    forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #1.731;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", WATCHDOG_US));
    $finish;
  end

  // =========================================================================
  // Case files
  // =========================================================================

  logic [31:0]  cfg_mem [16];
  logic [255:0] word_mem [MAX_WORDS];
  logic [63:0]  pkt_mem [20];

  string case_name;
  int    case_delay;
  int    case_pairs;
  int    case_words;
  int    taps;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/extra_svd/", name};
    case_name   = name;
    cfg_mem[0]  = '0;
    cfg_mem[15] = '0;
    $readmemh({base, "_cfg.hex"}, cfg_mem);
    if (cfg_mem[0] !== CASE_MAGIC || cfg_mem[15] !== TRAILER32) begin
      fail($sformatf("case %s: settings file missing or damaged", name));
      return;
    end
    if (taps < cfg_mem[7] || taps > cfg_mem[8]) begin
      fail($sformatf("case %s: no expected packet for TAPS %0d", name, taps));
      return;
    end
    case_delay = cfg_mem[1];
    case_pairs = cfg_mem[2];
    case_words = cfg_mem[3];
    if (case_words >= MAX_WORDS) begin
      fail($sformatf("case %s: %0d words do not fit the testbench", name, case_words));
      return;
    end
    word_mem[case_words] = '0;
    $readmemh({base, "_rx.hex"}, word_mem);
    if (word_mem[case_words] !== TRAILER256)
      fail($sformatf("case %s: sample file missing or damaged", name));
    pkt_mem[BEATS] = '0;
    $readmemh($sformatf("%s_t%0d_pkt.hex", base, taps), pkt_mem);
    if (pkt_mem[BEATS] !== TRAILER64)
      fail($sformatf("case %s: packet file for TAPS %0d missing or damaged", name, taps));
  endtask

  // =========================================================================
  // Register port
  // =========================================================================

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int count;
    @(posedge clk_reg);
    #1.0;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    count = 0;
    do begin
      @(negedge clk_reg);
      count++;
    end while (reg_ack !== 1'b1 && count < ACK_WAIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("register access to 0x%03h: no acknowledge", addr));
    rdata = reg_rdata;
    @(posedge clk_reg);
    #1.0;
    reg_req = 1'b0;
    count = 0;
    do begin
      @(negedge clk_reg);
      count++;
    end while (reg_ack !== 1'b0 && count < ACK_WAIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("register access to 0x%03h: acknowledge stays high", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  // =========================================================================
  // Report and sample streams
  // =========================================================================

  // The rx valids are low from well before the report, so the FIFOs are
  // empty when the field starts.
  task automatic report(input int delay, input int pairs);
    @(posedge clk_core);
    #0.2;
    sync_valid = 1'b1;
    sync_delay = 16'(delay);
    sync_pairs = 9'(pairs);
    @(posedge clk_core);
    #0.2;
    sync_valid = 1'b0;
    sync_delay = '0;
    sync_pairs = '0;
  endtask

  task automatic stream_case();
    #10.0;
    for (int w = 0; w < case_words; w++) begin
      @(posedge clk_sample);
      #0.4;
      for (int c = 0; c < 4; c++) begin
        rx_valid[c] = 1'b1;
        rx_data[c]  = word_mem[w][64 * c +: 64];
      end
    end
    @(posedge clk_sample);
    #0.4;
    for (int c = 0; c < 4; c++)
      rx_valid[c] = 1'b0;
  endtask

  // =========================================================================
  // Result stream
  // =========================================================================

  logic [63:0] beats [BEATS];
  int          beat_count;
  int          packets;

  // a beat seen here is transferred at the next rising edge
  always @(negedge clk_core) begin
    if (rst_core_n && res_valid === 1'b1 && res_ready === 1'b1) begin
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

  task automatic expect_packet();
    int count;
    int bad;
    count = 0;
    while (packets == 0 && count < PACKET_WAIT) begin
      @(posedge clk_core);
      count++;
    end
    if (packets != 1) begin
      fail($sformatf("case %s: %0d packets within %0d core cycles, expected 1", case_name, packets, PACKET_WAIT));
      return;
    end
    bad = 0;
    for (int b = 0; b < BEATS; b++)
      if (beats[b] !== pkt_mem[b]) begin
        bad++;
        $display("    beat %2d: got %016h expected %016h", b, beats[b], pkt_mem[b]);
      end
    if (bad != 0)
      fail($sformatf("case %s: packet differs from the model in %0d of 19 beats", case_name, bad));
    else
      $display("[%0t] case %s: packet matches (pair %0d, rank %0d of %0d)", $time, case_name,
               beats[0][7:0], beats[0][19:16], beats[0][12:8]);
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // A field whose winner sits at a given rank with a given pair. Only the
  // winner reaches the packet, so a wrong pair fetched or reported for that
  // rank shows in beat 0.
  task automatic run_case(input string name);
    logic [31:0] data;
    load_case(name);
    if (errors != 0)
      return;
    reg_write(ADDR_SCALE,  cfg_mem[4]);
    reg_write(ADDR_SWEEPS, cfg_mem[5]);
    reg_write(ADDR_SNR,    cfg_mem[6]);
    #(QUIET_NS);
    report(case_delay, case_pairs);
    stream_case();
    expect_packet();
    reg_read(ADDR_FIELDS, data);
    expect_value(data, 32'd1, {name, ": FIELDS"});

    // DONE exists from metal revision 1 only
    reg_read(ADDR_STATUS, data);
    data[STATUS_DONE] = 1'b0;
    expect_value(data, 32'd0, {name, ": STATUS apart from DONE"});
  endtask

  string test_name;

  initial begin
    logic [31:0] id;
    for (int c = 0; c < 4; c++) begin
      rx_valid[c] = 1'b0;
      rx_data[c]  = '0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "deep";

    #(RESET_NS);
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    rst_reg_n    = 1'b1;
    repeat (8) @(posedge clk_reg);

    // REVISION (bits 7:4) differs between the layouts
    reg_read(ADDR_ID, id);
    taps = id[3:0];
    if (id[31:8] !== 24'hBF7000 || taps < 2 || taps > 8)
      fail($sformatf("ID reads 0x%08h, expected 0xBF7000RT with TAPS 2 to 8", id));

    if (errors == 0) begin
      case (test_name)
        "deep":  run_case("deep");
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
