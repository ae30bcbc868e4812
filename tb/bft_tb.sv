// ===========================================================================
// bft_tb.sv : self-checking top-level testbench of bft
// ===========================================================================

`timescale 1ns / 1ps

module bft_tb;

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

  localparam int FIELD_ACTIVE   = 0;
  localparam int REFINE_BUSY    = 1;
  localparam int PACKET_PENDING = 2;
  localparam int ABORTED        = 8;
  localparam int REFUSED        = 9;
  localparam int CFG_ERROR      = 10;
  localparam int OVERFLOW       = 11;

  localparam logic [31:0] ID_BASE      = 32'hBF70_0000;
  localparam logic [31:0] SWEEPS_RESET = 32'd4;
  localparam logic [31:0] SCALE_RESET  = 32'd3;
  localparam logic [31:0] SNR_RESET    = 32'd8;

  localparam real SAMPLE_PERIOD   = 2.272;
  localparam real REG_PERIOD      = 5.0;
  localparam real CORE_RESET_NS   = 20.0;
  localparam real SAMPLE_RESET_NS = 10.0;
  localparam real REG_RESET_NS    = 20.0;
  localparam real QUIET_NS        = 20.0;
  localparam real SETTLE_NS       = 5.0;

  // inputs change this long after their clock's rising edge, outputs are
  // read at the falling edge, so that delta-delayed (gated) clocks inside the
  // block never race the testbench
  localparam real CORE_INPUT   = 0.2;
  localparam real SAMPLE_INPUT = 0.4;
  localparam real REG_INPUT    = 1.0;

  localparam real WATCHDOG_US  = 250.0;
  localparam int  REFINE_LIMIT = 6500;
  localparam int  PACKET_WAIT  = 40000;
  localparam int  BEATS        = 19;

  // case storage
  localparam int SLOTS       = 4;
  localparam int MAX_WORDS   = 4608;
  localparam int MAX_ENTRIES = 4097;
  localparam logic [31:0]  CASE_MAGIC = 32'hBF7C_A5E0;
  localparam logic [31:0]  TRAILER32  = 32'hBF7E_0F32;
  localparam logic [63:0]  TRAILER64  = 64'hBF7E_0F64_BF7E_0F64;
  localparam logic [255:0] TRAILER256 = {8{32'hBF7E_0F25}};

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
  int    seed;
  real   core_period;
  int    errors;
  int    checks;
  int    taps;
  int    tap_centre;
  int    tap_last;
  bit    monitors_on;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("[%0t] ok   %s", $time, message);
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

  bit core_clock_on;

  initial begin
    clk_core = 1'b0;
    #0.413;
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || clk_core)
        clk_core = ~clk_core;
    end
  end

  initial begin
    clk_sample = 1'b0;
    #0.907;
    forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    clk_reg = 1'b0;
    #1.731;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // =========================================================================
  // Cases
  // =========================================================================

  logic [31:0]  cfg_mem  [SLOTS * 16];
  logic [255:0] word_mem [SLOTS * MAX_WORDS];
  logic [63:0]  pkt_mem  [SLOTS * 20];
  logic [31:0]  mat_mem  [SLOTS * MAX_ENTRIES];

  string case_name   [SLOTS];
  int    case_delay  [SLOTS];
  int    case_pairs  [SLOTS];
  int    case_words  [SLOTS];
  int    case_scale  [SLOTS];
  int    case_sweeps [SLOTS];
  int    case_snr    [SLOTS];

  task automatic load_case(input int slot, input string name);
    string base;
    int    pairs;
    int    words;
    base = {"tests/cases/", name};
    cfg_mem[slot * 16]      = '0;
    cfg_mem[slot * 16 + 15] = '0;
    $readmemh({base, "_cfg.hex"}, cfg_mem, slot * 16);
    if (cfg_mem[slot * 16] !== CASE_MAGIC || cfg_mem[slot * 16 + 15] !== TRAILER32) begin
      fail($sformatf("case %s: settings file %s_cfg.hex missing or damaged", name, base));
      return;
    end
    if (taps < cfg_mem[slot * 16 + 7] || taps > cfg_mem[slot * 16 + 8]) begin
      fail($sformatf("case %s: no expected results for TAPS %0d", name, taps));
      return;
    end
    pairs = cfg_mem[slot * 16 + 2];
    words = cfg_mem[slot * 16 + 3];
    case_name[slot]   = name;
    case_delay[slot]  = cfg_mem[slot * 16 + 1];
    case_pairs[slot]  = pairs;
    case_words[slot]  = words;
    case_scale[slot]  = cfg_mem[slot * 16 + 4];
    case_sweeps[slot] = cfg_mem[slot * 16 + 5];
    case_snr[slot]    = cfg_mem[slot * 16 + 6];
    if (words >= MAX_WORDS || pairs * 16 >= MAX_ENTRIES) begin
      fail($sformatf("case %s: %0d words do not fit the testbench", name, words));
      return;
    end

    word_mem[slot * MAX_WORDS + words] = '0;
    $readmemh({base, "_rx.hex"}, word_mem, slot * MAX_WORDS);
    check(word_mem[slot * MAX_WORDS + words] === TRAILER256,
          $sformatf("case %s: sample file %s_rx.hex missing or damaged", name, base));

    pkt_mem[slot * 20 + BEATS] = '0;
    $readmemh($sformatf("%s_t%0d_pkt.hex", base, taps), pkt_mem, slot * 20);
    check(pkt_mem[slot * 20 + BEATS] === TRAILER64,
          $sformatf("case %s: packet file %s_t%0d_pkt.hex missing or damaged", name, base, taps));

    mat_mem[slot * MAX_ENTRIES + pairs * 16] = '0;
    $readmemh($sformatf("%s_t%0d_mat.hex", base, taps), mat_mem, slot * MAX_ENTRIES);
    check(mat_mem[slot * MAX_ENTRIES + pairs * 16] === TRAILER32,
          $sformatf("case %s: matrix file %s_t%0d_mat.hex missing or damaged", name, base, taps));
    $display("[%0t] case %s: P %0d, d %0d, %0d words, scale %0d, sweeps %0d, snr %0d",
             $time, name, pairs, case_delay[slot], words, case_scale[slot], case_sweeps[slot],
             case_snr[slot]);
  endtask

  function automatic logic [63:0] case_word(input int slot, input int chain, input int index);
    return word_mem[slot * MAX_WORDS + index][64 * chain +: 64];
  endfunction

  function automatic logic [31:0] case_entry(input int slot, input int pair, input int entry);
    return mat_mem[slot * MAX_ENTRIES + pair * 16 + entry];
  endfunction

  function automatic logic [63:0] case_beat(input int slot, input int beat);
    return pkt_mem[slot * 20 + beat];
  endfunction

  // Index of the word that holds the last sample of the field.
  function automatic int last_field_word(input int slot);
    return (case_delay[slot] + 512 * case_pairs[slot] + tap_last - 1) / 4;
  endfunction

  // =========================================================================
  // Register port
  // =========================================================================

  bit reg_lock;
  int reg_timeout;

  // One process runs the handshake for every access, so that the many call
  // sites stay small.
  bit          host_go;
  bit          host_next_now;
  int          host_next_hold;
  bit          host_done;
  bit          host_held;
  bit          host_now;
  bit          host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  realtime     host_ack_time;
  bit          host_got;

  initial begin : register_host
    int count;
    int limit;
    forever begin
      wait (host_go);
      limit = host_held ? 4 * reg_timeout : reg_timeout;
      if (host_now) begin
        #0.05;
      end else begin
        @(negedge clk_reg);
        count = 0;
        while (reg_ack && count < limit) begin
          @(negedge clk_reg);
          count++;
        end
        @(posedge clk_reg);
        #(REG_INPUT);
      end
      reg_req   = 1'b1;
      reg_we    = host_write;
      reg_addr  = host_addr;
      reg_wdata = host_wdata;
      count = 0;
      do begin
        @(negedge clk_reg);
        count++;
      end while (!reg_ack && count < limit);
      host_got      = reg_ack;
      host_rdata    = reg_rdata;
      host_ack_time = $realtime - REG_PERIOD / 2.0;
      if (!host_got)
        fail($sformatf("register %s of 0x%03h: no acknowledge in %0d cycles",
                       host_write ? "write" : "read", host_addr, limit));

      // the host may take its time to lower the request; reg_ack must wait for it
      if (host_next_hold > 0) begin
        repeat (host_next_hold) @(negedge clk_reg);
        host_next_hold = 0;
      end else begin
        repeat ($urandom_range(2)) begin
          @(negedge clk_reg);
          if (host_got && reg_ack !== 1'b1 && !reg_zone)
            fail($sformatf("register access to 0x%03h: reg_ack fell while reg_req was still high", host_addr));
        end
      end
      @(posedge clk_reg);
      #(REG_INPUT);
      reg_req = 1'b0;
      count = 0;
      do begin
        @(negedge clk_reg);
        count++;
      end while (reg_ack && count < limit);
      if (reg_ack)
        fail($sformatf("register access to 0x%03h: reg_ack stays high after reg_req fell", host_addr));
      host_done = 1'b1;
      wait (!host_go);
      host_done = 1'b0;
    end
  end

  // An access that a reset may drop is held until reg_ack, however long the
  // reset lasts.
  task automatic reg_access_held(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output realtime ack_time, output bit got);
    wait (!reg_lock);
    reg_lock   = 1'b1;
    host_write = write;
    host_addr  = addr;
    host_wdata = wdata;
    host_held  = 1'b1;
    host_now   = host_next_now;
    host_go    = 1'b1;
    wait (host_done);
    rdata    = host_rdata;
    ack_time = host_ack_time;
    got      = host_got;
    host_go  = 1'b0;
    host_next_now = 1'b0;
    wait (!host_done);
    reg_lock = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    wait (!reg_lock);
    reg_lock   = 1'b1;
    host_write = write;
    host_addr  = addr;
    host_wdata = wdata;
    host_held  = 1'b0;
    host_now   = 1'b0;
    host_go    = 1'b1;
    wait (host_done);
    rdata    = host_rdata;
    host_go  = 1'b0;
    wait (!host_done);
    reg_lock = 1'b0;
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

  task automatic status_read(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int max_reads, input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      status_read(status);
      reads++;
    end while (status[bit_index] !== value && reads < max_reads);
    check(status[bit_index] === value,
          $sformatf("%s: STATUS bit %0d did not become %0d in %0d reads", what, bit_index, value, max_reads));
  endtask

  task automatic counters_expect(input int fields, input int refused, input int aborts, input string what);
    reg_expect(ADDR_FIELDS,  fields,  {what, ": FIELDS"});
    reg_expect(ADDR_REFUSED, refused, {what, ": REFUSED"});
    reg_expect(ADDR_ABORTS,  aborts,  {what, ": ABORTS"});
  endtask

  task automatic configure(input int slot);
    reg_write(ADDR_SCALE,  case_scale[slot]);
    reg_write(ADDR_SWEEPS, case_sweeps[slot]);
    reg_write(ADDR_SNR,    case_snr[slot]);
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    taps       = id[3:0];
    tap_centre = (taps - 1) / 2;
    tap_last   = taps - 1 - tap_centre;
    check(id[31:4] == ID_BASE[31:4] && taps >= 2 && taps <= 8,
          $sformatf("ID reads 0x%08h, expected 0xBF70000T with TAPS 2 to 8", id));
    $display("[%0t] ID 0x%08h: TAPS %0d, tap offsets %0d to %0d", $time, id, taps, -tap_centre, tap_last);
  endtask

  // Stale acknowledge: reg_ack may only rise while a request is held.
  logic prev_req;
  logic prev_ack;

  always @(negedge clk_reg) begin
    if (monitors_on && reg_ack === 1'b1 && !prev_ack && !prev_req)
      fail("reg_ack rose with no request held");
    prev_req = reg_req;
    prev_ack = reg_ack;
  end

  // =========================================================================
  // Resets
  // =========================================================================

  // Reset windows in which an output must be held low, counted in rising
  // edges: from the state after the sixth edge following the fall to that
  // after the second edge following the rise (three-edge synchronizer, one
  // edge for a change close to an edge, one for the output register).
  localparam int WIN_CORE_AT_CORE = 0;
  localparam int WIN_CORE_AT_REG  = 1;
  localparam int WIN_REG_AT_REG   = 2;

  int win_low  [3];
  int win_high [3];

  function automatic bit window_step(input int index, input logic rst_n);
    if (!rst_n) begin
      if (win_high[index] != 0) begin
        win_low[index]  = 0;
        win_high[index] = 0;
      end
      win_low[index]++;
      return win_low[index] >= 6;
    end
    if (win_low[index] == 0)
      return 1'b0;
    win_high[index]++;
    if (win_high[index] > 2) begin
      win_low[index]  = 0;
      win_high[index] = 0;
      return 1'b0;
    end
    return win_low[index] + win_high[index] >= 6;
  endfunction

  bit core_zone;
  int core_zone_edges;
  bit reg_zone;
  int reg_zone_edges;

  bit reg_window_core;
  bit reg_window_reg;
  bit core_window;

  always @(negedge clk_reg)
    if (monitors_on && (reg_window_core || reg_window_reg) && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b while the %s reset holds the handshake", reg_ack,
                     reg_window_core ? "core" : "register"));

  always @(negedge clk_core)
    if (monitors_on && core_window && res_valid !== 1'b0)
      fail("res_valid is high while the core domain is in reset");

  always @(posedge clk_reg) begin
    reg_window_core = window_step(WIN_CORE_AT_REG, rst_core_n);
    reg_window_reg  = window_step(WIN_REG_AT_REG, rst_reg_n);

    // handshake reset zone: from a fall of either reset to four edges after both are high
    if (!rst_reg_n || !rst_core_n) begin
      reg_zone       <= 1'b1;
      reg_zone_edges <= 0;
    end else if (reg_zone) begin
      reg_zone_edges <= reg_zone_edges + 1;
      if (reg_zone_edges >= 4)
        reg_zone <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_window = window_step(WIN_CORE_AT_CORE, rst_core_n);

    // core reset zone: from the fall to four edges after the rise
    if (!rst_core_n) begin
      core_zone       <= 1'b1;
      core_zone_edges <= 0;
    end else if (core_zone) begin
      core_zone_edges <= core_zone_edges + 1;
      if (core_zone_edges >= 4)
        core_zone <= 1'b0;
    end
  end

  task automatic reset_pulse(input int which, input real length);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_sample_n = 1'b0;
      default: rst_reg_n = 1'b0;
    endcase
    #(length);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_sample_n = 1'b1;
      default: rst_reg_n = 1'b1;
    endcase
  endtask

  function automatic string reset_name(input int which);
    case (which)
      0: return "rst_core_n";
      1: return "rst_sample_n";
      default: return "rst_reg_n";
    endcase
  endfunction

  function automatic real reset_min(input int which);
    case (which)
      0: return CORE_RESET_NS;
      1: return SAMPLE_RESET_NS;
      default: return REG_RESET_NS;
    endcase
  endfunction

  // All three together, each for the given multiple of its minimum length.
  task automatic reset_all(input real stretch);
    fork
      reset_pulse(0, CORE_RESET_NS * stretch);
      reset_pulse(1, SAMPLE_RESET_NS * stretch);
      reset_pulse(2, REG_RESET_NS * stretch);
    join
    settle();
  endtask

  // Wait until every domain has left reset.
  task automatic settle();
    repeat (8) @(posedge clk_reg);
  endtask

  // =========================================================================
  // Synchronizer report
  // =========================================================================

  realtime last_valid_time;
  realtime report_time;

  always @(posedge clk_sample)
    if (rx_valid[0] || rx_valid[1] || rx_valid[2] || rx_valid[3])
      last_valid_time = $realtime + SAMPLE_INPUT;

  bit report_go;
  int report_delay;
  int report_pairs;

  initial begin : report_source
    forever begin
      wait (report_go);
      while (rx_valid[0] || rx_valid[1] || rx_valid[2] || rx_valid[3]
             || $realtime < last_valid_time + QUIET_NS + 0.5)
        @(posedge clk_core);
      @(posedge clk_core);
      #(CORE_INPUT);
      sync_valid = 1'b1;
      sync_delay = report_delay[15:0];
      sync_pairs = report_pairs[8:0];
      @(posedge clk_core);
      report_time = $realtime;
      #(CORE_INPUT);
      sync_valid = 1'b0;
      sync_delay = $urandom();
      sync_pairs = $urandom();
      if (report_time - last_valid_time < QUIET_NS)
        fail("testbench: rx valids not quiet before the report");
      report_go = 1'b0;
    end
  end

  task automatic report(input int delay, input int pairs);
    report_delay = delay;
    report_pairs = pairs;
    report_go    = 1'b1;
    wait (!report_go);
  endtask

  // =========================================================================
  // Sample streams
  // =========================================================================

  // per-run stream shape
  int      stream_start [4];
  int      stream_stop [4];
  int      stream_gap_permille;
  int      stream_skew_cap;
  int      stream_tail;
  bit      stream_tail_forever;
  bit      stream_tail_end;
  bit      stream_busy;
  bit      stream_pause;
  int      stream_sent [4];
  realtime field_end_capture;
  realtime word_drive_time;
  int      word_mark;

  task automatic stream_plain();
    for (int c = 0; c < 4; c++) begin
      stream_start[c] = 0;
      stream_stop[c]  = -1;
    end
    stream_gap_permille = 0;
    stream_skew_cap     = 0;
    stream_tail         = 0;
    stream_tail_forever = 1'b0;
    stream_tail_end     = 1'b0;
    stream_pause        = 1'b0;
    word_mark           = -1;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Send a case's words (slot -1: random words) on all four chains.
  bit stream_go;
  int stream_slot;
  int stream_words;

  initial begin : sample_source
    int sent  [4];
    int delay [4];
    int limit [4];
    int least;
    int last;
    bit active;
    forever begin
      wait (stream_go);
      last = (stream_slot >= 0) ? last_field_word(stream_slot) : -1;
      for (int c = 0; c < 4; c++) begin
        sent[c]        = 0;
        stream_sent[c] = 0;
        delay[c]       = stream_start[c];
        limit[c]       = (stream_stop[c] >= 0) ? stream_stop[c] : stream_words + stream_tail;
      end
      while ($realtime < report_time + SETTLE_NS + 0.1)
        @(posedge clk_sample);
      forever begin
        @(posedge clk_sample);
        #(SAMPLE_INPUT);
        least = sent[0];
        for (int c = 1; c < 4; c++)
          if (sent[c] < least)
            least = sent[c];
        active = 1'b0;
        for (int c = 0; c < 4; c++) begin
          if (stream_tail_forever && !stream_tail_end && stream_stop[c] < 0)
            limit[c] = sent[c] + 1;
          if (stream_pause) begin
            rx_valid[c] = 1'b0;
            active = 1'b1;
          end else if (delay[c] > 0) begin
            delay[c]--;
            rx_valid[c] = 1'b0;
            active = 1'b1;
          end else if (sent[c] >= limit[c]) begin
            rx_valid[c] = 1'b0;
          end else if (stream_gap_permille > 0 && $urandom_range(999) < stream_gap_permille) begin
            rx_valid[c] = 1'b0;
            active = 1'b1;
          end else if (stream_skew_cap > 0 && sent[c] - least >= stream_skew_cap) begin
            rx_valid[c] = 1'b0;
            active = 1'b1;
          end else begin
            rx_valid[c] = 1'b1;
            rx_data[c]  = (stream_slot >= 0 && sent[c] < stream_words)
                          ? case_word(stream_slot, c, sent[c]) : random_word();
            // the word enters the input register at the next rising edge
            if (sent[c] == last && $realtime - SAMPLE_INPUT + SAMPLE_PERIOD > field_end_capture)
              field_end_capture = $realtime - SAMPLE_INPUT + SAMPLE_PERIOD;
            if (c == 0 && sent[c] == word_mark)
              word_drive_time = $realtime - SAMPLE_INPUT;
            sent[c]++;
            stream_sent[c] = sent[c];
            active = 1'b1;
          end
        end
        if (!active)
          break;
      end
      stream_busy = 1'b0;
      stream_go   = 1'b0;
    end
  end

  task automatic stream_launch(input int slot, input int words);
    stream_slot  = slot;
    stream_words = words;
    stream_busy  = 1'b1;
    stream_go    = 1'b1;
  endtask

  task automatic stream(input int slot, input int words);
    stream_launch(slot, words);
    wait (!stream_busy);
  endtask

  // A whole field: report, then the case's words.
  task automatic field(input int slot);
    report(case_delay[slot], case_pairs[slot]);
    stream(slot, case_words[slot]);
  endtask

  // Random words outside a field, which the block must discard.
  task automatic idle_words(input int words);
    stream_plain();
    report_time = $realtime - SETTLE_NS - 1.0;
    stream(-1, words);
  endtask

  // =========================================================================
  // Result stream
  // =========================================================================

  localparam int READY_ON     = 0;
  localparam int READY_OFF    = 1;
  localparam int READY_RANDOM = 2;

  int     ready_mode;
  int     ready_permille;
  logic [64*BEATS-1:0] packet_q [$];
  realtime packet_time_q [$];
  logic [63:0] beat_buffer [BEATS];
  int     beat_count;
  int     beats_accepted;
  int     truncated_count;
  logic [63:0] truncated_beats [BEATS];
  bit     held;
  logic   held_last;
  logic [63:0] held_data;

  always @(posedge clk_core) begin
    #(CORE_INPUT);
    case (ready_mode)
      READY_ON:  res_ready = 1'b1;
      READY_OFF: res_ready = 1'b0;
      default:   res_ready = ($urandom_range(999) < ready_permille);
    endcase
  end

  // A beat read here is transferred at the next rising edge.
  always @(negedge clk_core) begin
    logic [64*BEATS-1:0] packet;
    if (monitors_on && !core_zone) begin
      if (held) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell while res_ready was low");
        else if (res_data !== held_data || res_last !== held_last)
          fail($sformatf("result beat %0d changed while res_ready was low", beat_count));
      end
    end
    if (monitors_on && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (beat_count < BEATS)
        beat_buffer[beat_count] = res_data;
      beats_accepted++;
      if (res_last !== (beat_count == BEATS - 1))
        fail($sformatf("res_last is %b on beat %0d", res_last, beat_count));
      beat_count++;
      if (res_last === 1'b1) begin
        for (int b = 0; b < BEATS; b++)
          packet[64 * b +: 64] = beat_buffer[b];
        packet_q.push_back(packet);
        packet_time_q.push_back($realtime + core_period / 2.0);
        beat_count = 0;
      end else if (beat_count >= BEATS) begin
        beat_count = 0;
      end
    end
    held      = monitors_on && !core_zone && res_valid === 1'b1 && !res_ready;
    held_data = res_data;
    held_last = res_last;
    if (core_zone && !rst_core_n && beat_count != 0) begin
      truncated_count = beat_count;
      for (int b = 0; b < BEATS; b++)
        truncated_beats[b] = beat_buffer[b];
      beat_count = 0;
    end
  end

  task automatic take_packet(output logic [64*BEATS-1:0] packet, output bit got, output realtime accepted,
                             input int max_cycles);
    int count;
    count = 0;
    while (packet_q.size() == 0 && count < max_cycles) begin
      @(posedge clk_core);
      count++;
    end
    got = packet_q.size() != 0;
    if (got) begin
      packet   = packet_q.pop_front();
      accepted = packet_time_q.pop_front();
    end
  endtask

  task automatic compare_packet(input int slot, input logic [64*BEATS-1:0] packet, input string what);
    int bad;
    logic [63:0] head;
    bad = 0;
    for (int b = 0; b < BEATS; b++)
      if (packet[64 * b +: 64] !== case_beat(slot, b)) begin
        bad++;
        if (bad <= 6)
          $display("    beat %2d: got %016h expected %016h", b, packet[64 * b +: 64], case_beat(slot, b));
      end
    head = packet[63:0];
    checks++;
    if (bad != 0)
      fail($sformatf("%s: packet of case %s differs from the model in %0d of 19 beats",
                     what, case_name[slot], bad));
    else
      note($sformatf("%s: packet of case %s matches (pair %0d, rank %0d of %0d, score 0x%08h)",
                     what, case_name[slot], head[7:0], head[19:16], head[12:8], head[63:32]));
  endtask

  task automatic expect_packet(input int slot, input string what);
    logic [64*BEATS-1:0] packet;
    bit      got;
    realtime accepted;
    take_packet(packet, got, accepted, PACKET_WAIT);
    checks++;
    if (!got)
      fail($sformatf("%s: no packet of case %s within %0d core cycles", what, case_name[slot], PACKET_WAIT));
    else
      compare_packet(slot, packet, what);
  endtask

  task automatic expect_no_packet(input int cycles, input string what);
    core_cycles(cycles);
    check(packet_q.size() == 0 && beat_count == 0,
          $sformatf("%s: a result packet (%0d queued, %0d beats) appeared", what, packet_q.size(), beat_count));
    packet_q.delete();
    packet_time_q.delete();
  endtask

  // =========================================================================
  // Matrix store reads
  // =========================================================================

  task automatic hdata_read(input int pair, input int entry, output logic [31:0] data);
    reg_write(ADDR_HADDR, {20'd0, entry[3:0], pair[7:0]});
    reg_read(ADDR_HDATA, data);
  endtask

  task automatic hdata_expect(input int slot, input int pair, input int entry, input string what);
    logic [31:0] data;
    hdata_read(pair, entry, data);
    check_value(data, case_entry(slot, pair, entry),
                $sformatf("%s: HDATA pair %0d entry %0d (case %s)", what, pair, entry, case_name[slot]));
  endtask

  task automatic hdata_expect_matrix(input int slot, input int pair, input string what);
    for (int e = 0; e < 16; e++)
      hdata_expect(slot, pair, e, what);
  endtask

  // =========================================================================
  // Common steps
  // =========================================================================

  task automatic start_run(input real stretch);
    reset_all(stretch);
    monitors_on = 1'b1;
    read_id();
  endtask

  task automatic reset_values_expect(input string what);
    reg_expect(ADDR_SWEEPS,    SWEEPS_RESET, {what, ": SWEEPS"});
    reg_expect(ADDR_SCALE,     SCALE_RESET,  {what, ": SCALE"});
    reg_expect(ADDR_SNR,       SNR_RESET,    {what, ": SNR"});
    reg_expect(ADDR_STATUS,    0,            {what, ": STATUS"});
    reg_expect(ADDR_FIELDS,    0,            {what, ": FIELDS"});
    reg_expect(ADDR_REFUSED,   0,            {what, ": REFUSED"});
    reg_expect(ADDR_ABORTS,    0,            {what, ": ABORTS"});
    reg_expect(ADDR_OVERFLOWS, 0,            {what, ": OVERFLOWS"});
    reg_expect(ADDR_HADDR,     0,            {what, ": HADDR"});
  endtask

  // A complete field with its packet, res_ready as set.
  task automatic field_and_packet(input int slot, input string what);
    configure(slot);
    stream_plain();
    field(slot);
    expect_packet(slot, what);
  endtask

  // =========================================================================
  // Run: workload
  // =========================================================================

  task automatic run_workload();
    realtime             start_edge;
    realtime             accept_edge;
    int                  cycles;
    bit                  got;
    logic [64*BEATS-1:0] packet;
    logic [31:0]         overflows;
    int                  total;
    start_run(2.0);
    load_case(0, "workload");
    configure(0);
    ready_mode = READY_ON;

    stream_plain();
    stream_tail_forever = 1'b1;
    field_end_capture   = 0;
    report(case_delay[0], case_pairs[0]);
    stream_launch(0, case_words[0]);

    // first core edge after the last field word entered its input register
    wait (field_end_capture > 0);
    while ($realtime <= field_end_capture)
      @(posedge clk_core);
    start_edge = $realtime;

    take_packet(packet, got, accept_edge, PACKET_WAIT);
    stream_tail_end = 1'b1;
    wait (!stream_busy);
    checks++;
    if (!got) begin
      fail("workload: no result packet");
    end else begin
      compare_packet(0, packet, "workload");
      cycles = int'((accept_edge - start_edge) / core_period);
      $display("FIGURE refine_cycles %0d", cycles);
      check(cycles <= REFINE_LIMIT,
            $sformatf("workload: refinement took %0d core cycles, limit %0d", cycles, REFINE_LIMIT));
    end

    reg_read(ADDR_OVERFLOWS, overflows);
    total = overflows[7:0] + overflows[15:8] + overflows[23:16] + overflows[31:24];
    $display("FIGURE sample_overflows %0d", total);
    check(total == 0, $sformatf("workload: %0d sample words dropped (OVERFLOWS 0x%08h)", total, overflows));
    counters_expect(1, 0, 0, "workload");
    reg_expect(ADDR_STATUS, 0, "workload: STATUS after the packet");
  endtask

  // =========================================================================
  // Run: registers
  // =========================================================================

  // Fill every FIFO with the core clock stopped, then drop the given number
  // of words on each chain.
  task automatic drop_batch(input int words);
    core_cycles(100);
    core_clock_on = 1'b0;
    stream_plain();
    report_time = $realtime - SETTLE_NS - 1.0;
    stream(-1, 64 + words);
    #20;
    core_clock_on = 1'b1;
    settle();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [9];
    logic [11:0] patterns [4] = '{12'hFFF, 12'hA5C, 12'h35A, 12'h000};
    int          bad_values [6] = '{0, 5, 6, 7, 8, 12};
    int          refused;
    int          pairs;
    int          batches [6] = '{8190, 1, 1, 1, 3000, 200};
    int          dropped;
    logic [31:0] expected;
    start_run(2.0);
    load_case(0, "field_a");
    load_case(1, "field_b");
    load_case(2, "small_a");

    // reset values, also through the ignored address bits
    reset_values_expect("after reset");
    for (int low = 1; low < 4; low++) begin
      reg_expect(ADDR_ID | low,     ID_BASE | taps, $sformatf("ID at 0x%03h", ADDR_ID | low));
      reg_expect(ADDR_SWEEPS | low, SWEEPS_RESET,   $sformatf("SWEEPS at 0x%03h", ADDR_SWEEPS | low));
      reg_expect(ADDR_SCALE | low,  SCALE_RESET,    $sformatf("SCALE at 0x%03h", ADDR_SCALE | low));
    end
    note("reset values");

    // read and write
    for (int v = 1; v <= 4; v++) begin
      reg_write(ADDR_SWEEPS, v);
      reg_expect(ADDR_SWEEPS, v, $sformatf("SWEEPS after writing %0d", v));
    end
    for (int v = 0; v <= 3; v++) begin
      reg_write(ADDR_SCALE | 2'(v), v);
      reg_expect(ADDR_SCALE, v, $sformatf("SCALE after writing %0d at 0x%03h", v, ADDR_SCALE | 2'(v)));
    end
    for (int v = 0; v <= 15; v += 5) begin
      reg_write(ADDR_SNR, v);
      reg_expect(ADDR_SNR, v, $sformatf("SNR after writing %0d", v));
    end
    foreach (patterns[i]) begin
      reg_write(ADDR_HADDR, patterns[i]);
      reg_expect(ADDR_HADDR, patterns[i], $sformatf("HADDR after writing 0x%03h", patterns[i]));
    end
    reg_expect(ADDR_STATUS, 0, "STATUS after valid writes");
    note("register read and write");

    // refused sweep counts
    reg_write(ADDR_SWEEPS, 3);
    foreach (bad_values[i]) begin
      reg_write(ADDR_SWEEPS, bad_values[i]);
      reg_expect(ADDR_SWEEPS, 3, $sformatf("SWEEPS after the refused write of %0d", bad_values[i]));
      status_read(status);
      check(status[CFG_ERROR] === 1'b1,
            $sformatf("STATUS.CFG_ERROR not set by the refused SWEEPS write of %0d", bad_values[i]));
      reg_write(ADDR_STATUS, 32'h0);
      status_read(status);
      check(status[CFG_ERROR] === 1'b1, "STATUS.CFG_ERROR cleared by writing 0");
      reg_write(ADDR_STATUS, 32'h1 << CFG_ERROR);
      reg_expect(ADDR_STATUS, 0, "STATUS after writing 1 to CFG_ERROR");
    end
    note("SWEEPS refuses 0, 5 to 8 and 12 with STATUS.CFG_ERROR");

    // read-only registers and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_BASE | taps, "ID after a write");
    reg_write(ADDR_STATUS, 32'h0000_00FF);
    reg_expect(ADDR_STATUS, 0, "STATUS after writing its read-only bits");
    reg_write(ADDR_HADDR, 12'h000);
    reg_write(ADDR_HDATA, 32'hFFFF_FFFF);
    reg_expect(ADDR_HADDR, 0, "HADDR after a write to HDATA");
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 0, $sformatf("unmapped address 0x%03h", unmapped[i]));
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, $sformatf("unmapped address 0x%03h after a write", unmapped[i]));
    end
    reg_expect(ADDR_SWEEPS, 3, "SWEEPS after unmapped writes");
    reg_expect(ADDR_SCALE, 3, "SCALE after unmapped writes");
    reg_expect(ADDR_SNR, 15, "SNR after unmapped writes");
    reg_expect(ADDR_HADDR, 0, "HADDR after unmapped writes");
    reg_expect(ADDR_STATUS, 0, "STATUS after unmapped writes");
    counters_expect(0, 0, 0, "after unmapped writes");
    note("read-only registers and unmapped addresses");

    // refused reports
    refused = 0;
    report(20, 0);
    refused++;
    report(20, 257);
    refused++;
    report(20, 511);
    refused++;
    if (tap_centre > 0) begin
      report(tap_centre - 1, 4);
      refused++;
    end
    core_cycles(4);
    counters_expect(0, refused, 0, "refused reports");
    status_read(status);
    check(status[REFUSED] === 1'b1 && status[FIELD_ACTIVE] === 1'b0,
          $sformatf("STATUS 0x%08h after refused reports", status));

    // a field aborted by the next report
    report(20, 4);
    core_cycles(8);
    status_read(status);
    check(status[FIELD_ACTIVE] === 1'b1, "STATUS.FIELD_ACTIVE not set by an accepted report");
    report(20, 4);
    core_cycles(8);
    counters_expect(2, refused, 1, "a report during a field");
    status_read(status);
    check(status[ABORTED] === 1'b1 && status[FIELD_ACTIVE] === 1'b1,
          $sformatf("STATUS 0x%08h after a report during a field", status));

    // counters clear on any write, sticky bits on writing 1
    reg_write(ADDR_FIELDS, 32'h1234_5678);
    reg_write(ADDR_REFUSED, 32'h0);
    reg_write(ADDR_ABORTS, 32'hFFFF_FFFF);
    counters_expect(0, 0, 0, "after clearing the counters");
    reg_write(ADDR_STATUS, 32'h1 << ABORTED);
    status_read(status);
    check(status[ABORTED] === 1'b0 && status[REFUSED] === 1'b1,
          $sformatf("STATUS 0x%08h after clearing ABORTED alone", status));
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    status_read(status);
    check(status == 32'h1 << FIELD_ACTIVE, $sformatf("STATUS 0x%08h after writing all ones", status));
    note("counters, W1C bits");

    // field A with random back-pressure, after idle words
    ready_mode     = READY_RANDOM;
    ready_permille = 400;
    configure(0);
    idle_words(40);
    stream_plain();
    field(0);
    expect_packet(0, "field A, random res_ready");
    counters_expect(1, 0, 1, "field A");
    reg_expect(ADDR_STATUS, 32'h1 << ABORTED, "STATUS after field A");
    reg_write(ADDR_STATUS, 32'h1 << ABORTED);

    // stored matrices
    pairs = case_pairs[0];
    for (int p = 0; p < pairs; p++)
      hdata_expect(0, p, p % 16, "field A");
    hdata_expect_matrix(0, 0, "field A");
    hdata_expect_matrix(0, pairs - 1, "field A");
    hdata_expect_matrix(0, 3, "field A");
    note("HDATA after field A");

    // field B reads the store while it is written; SCALE, SWEEPS and SNR
    // written during the field or refinement apply to the next one
    ready_mode = READY_ON;
    configure(1);
    stream_plain();
    word_mark = 0;
    report(case_delay[1], case_pairs[1]);
    stream_launch(1, case_words[1]);
    reg_write(ADDR_SCALE, 0);
    while (stream_busy) begin
      int pair;
      int words_before;
      logic [31:0] entry;
      pair = $urandom_range(pairs - 1);
      words_before = stream_sent[0];
      hdata_read(pair, pair % 16, entry);
      if (!stream_busy)
        break;
      // new once the next subfield has been sent as well, old until its own last word
      if ((case_delay[1] + 512 * (pair + 2) + tap_last - 1) / 4 < words_before)
        check_value(entry, case_entry(1, pair, pair % 16),
                    $sformatf("HDATA pair %0d during field B, pair already written", pair));
      else if ((case_delay[1] + 512 * (pair + 1) + tap_last - 1) / 4 >= stream_sent[0])
        check_value(entry, case_entry(0, pair, pair % 16),
                    $sformatf("HDATA pair %0d during field B, pair not reached", pair));
      else
        check(entry === case_entry(1, pair, pair % 16) || entry === case_entry(0, pair, pair % 16),
              $sformatf("HDATA pair %0d during field B reads 0x%08h, neither old nor new", pair, entry));
    end
    wait_status(FIELD_ACTIVE, 1'b0, 200, "field B");
    reg_write(ADDR_SWEEPS, 1);
    reg_write(ADDR_SNR, 0);
    expect_packet(1, "field B, registers written during it");
    for (int p = 0; p < pairs; p++)
      hdata_expect(1, p, (p + 5) % 16, "field B");
    reg_expect(ADDR_SCALE, 0, "SCALE written during field B");
    reg_expect(ADDR_SWEEPS, 1, "SWEEPS written during refinement B");
    note("HDATA during field B, registers copied at field and refinement start");

    // overflows with the core clock stopped, outside a field
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERFLOWS, 0);
    core_cycles(20);
    core_clock_on = 1'b0;
    stream_plain();
    stream_stop[0] = 64 + 5;
    stream_stop[1] = 64 + 300;
    stream_stop[2] = 64;
    stream_stop[3] = 0;
    report_time = $realtime - SETTLE_NS - 1.0;
    stream(-1, 400);
    #20;
    core_clock_on = 1'b1;
    settle();
    reg_expect(ADDR_OVERFLOWS, 32'h0000_FF05, "OVERFLOWS after 69, 364, 64 and 0 words with the core clock stopped");
    status_read(status);
    check(status[OVERFLOW] === 1'b1 && status[ABORTED] === 1'b0,
          $sformatf("STATUS 0x%08h after overflows outside a field", status));
    reg_write(ADDR_OVERFLOWS, 32'h1);
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after a write");
    reg_write(ADDR_STATUS, 32'h1 << OVERFLOW);
    reg_expect(ADDR_STATUS, 0, "STATUS after clearing OVERFLOW");

    // an overflow aborts a field
    configure(2);
    stream_plain();
    word_mark = 200;
    report(case_delay[2], case_pairs[2]);
    stream_launch(2, case_words[2]);
    wait (word_drive_time > report_time);
    core_clock_on = 1'b0;
    repeat (100) @(posedge clk_sample);
    core_clock_on = 1'b1;
    wait (!stream_busy);
    settle();
    reg_read(ADDR_OVERFLOWS, data);
    for (int c = 0; c < 4; c++)
      check(data[8 * c +: 8] >= 30 && data[8 * c +: 8] <= 45,
            $sformatf("OVERFLOWS chain %0d is %0d after 100 sample cycles without core clock", c, data[8 * c +: 8]));
    status_read(status);
    check(status[OVERFLOW] === 1'b1 && status[ABORTED] === 1'b1 && status[FIELD_ACTIVE] === 1'b0,
          $sformatf("STATUS 0x%08h after an overflow during a field", status));
    expect_no_packet(3000, "field aborted by an overflow");
    reg_expect(ADDR_ABORTS, 2, "ABORTS after an overflow during a field");
    note("OVERFLOWS count, saturation and abort");

    // the block works afterwards
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERFLOWS, 0);
    ready_mode     = READY_RANDOM;
    ready_permille = 700;
    field_and_packet(2, "small field after the overflow");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after the last field");
    counters_expect(4, 0, 2, "end of run");

    // drop count across 8,192 words
    reset_all(1.0);
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after the resets");
    dropped = 0;
    foreach (batches[b]) begin
      drop_batch(batches[b]);
      dropped += batches[b];
      expected = (batches[b] > 255) ? 255 : batches[b];
      reg_expect(ADDR_OVERFLOWS, {4{expected[7:0]}},
                 $sformatf("OVERFLOWS after %0d words, %0d dropped since the reset", batches[b], dropped));
      reg_write(ADDR_OVERFLOWS, 0);
    end
    note($sformatf("OVERFLOWS exact and saturated around 8,192 dropped words (%0d in all)", dropped));
  endtask


  // =========================================================================
  // Run: each reset alone in mid-traffic
  // =========================================================================

  // All three resets at their minimum lengths, from random offsets.
  task automatic reset_together();
    real offset [3];
    for (int r = 0; r < 3; r++)
      offset[r] = $urandom_range(4000) / 1000.0;
    fork
      begin #(offset[0]); reset_pulse(0, CORE_RESET_NS); end
      begin #(offset[1]); reset_pulse(1, SAMPLE_RESET_NS); end
      begin #(offset[2]); reset_pulse(2, REG_RESET_NS); end
    join
  endtask

  // A report, a register request and a sample word in the first cycle of
  // their clocks after the given reset rises.
  task automatic first_cycle_accesses(input int which, input int slot, input logic [11:0] addr,
                                      output logic [31:0] rdata);
    realtime rise;
    fork
      reset_pulse(which, reset_min(which));
      begin
        wait (which == 0 ? !rst_core_n : which == 1 ? !rst_sample_n : !rst_reg_n);
        wait (which == 0 ? rst_core_n : which == 1 ? rst_sample_n : rst_reg_n);
        rise = $realtime;
        fork
          begin
            #0.05;
            sync_valid = 1'b1;
            sync_delay = case_delay[slot];
            sync_pairs = case_pairs[slot];
            @(posedge clk_core);
            #(CORE_INPUT);
            sync_valid = 1'b0;
          end
          begin
            #0.05;
            for (int c = 0; c < 4; c++) begin
              rx_valid[c] = 1'b1;
              rx_data[c]  = random_word();
            end
            @(posedge clk_sample);
            #(SAMPLE_INPUT);
            for (int c = 0; c < 4; c++)
              rx_valid[c] = 1'b0;
          end
          begin
            realtime ack_time;
            bit      got;
            host_next_now = 1'b1;
            reg_access_held(1'b0, addr, '0, rdata, ack_time, got);
            check(which == 1 || ack_time > rise + 2 * REG_PERIOD,
                  $sformatf("request in the first cycle after %s acknowledged %0.1f ns after the rise",
                            reset_name(which), ack_time - rise));
          end
        join
      end
    join
    last_valid_time = $realtime;
  endtask

  // A read raised 40 ns into a 150 ns reset must wait until the reset ends.
  task automatic long_reset_request(input int which, input logic [11:0] addr, output logic [31:0] rdata);
    realtime rise;
    realtime ack_time;
    bit      got;
    rise = $realtime + 150.0;
    fork
      reset_pulse(which, 150.0);
      begin
        #40.0;
        host_next_now = 1'b1;
        reg_access_held(1'b0, addr, '0, rdata, ack_time, got);
      end
    join
    check(ack_time > rise + 2 * REG_PERIOD,
          $sformatf("request raised during a long %s acknowledged %0.1f ns after the reset ended",
                    reset_name(which), ack_time - rise));
    settle();
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    realtime     ack_time;
    realtime     fall;
    realtime     rise;
    bit          got;
    int          beats_before;
    start_run(2.0);
    load_case(0, "small_a");
    load_case(1, "small_b");
    load_case(2, "tiny");
    ready_mode = READY_ON;

    // mid-field, with a read in flight and words arriving during the reset
    configure(0);
    reg_write(ADDR_HADDR, 12'h2A5);
    stream_plain();
    word_mark = 150;
    report(case_delay[0], case_pairs[0]);
    stream_launch(0, case_words[0]);
    wait (word_drive_time > report_time);
    fork
      reg_access_held(1'b0, ADDR_HADDR, '0, data, ack_time, got);
      begin
        #(3 * REG_PERIOD + $urandom_range(1000) / 1000.0);
        fall = $realtime;
        reset_pulse(0, CORE_RESET_NS);
        rise = $realtime;
      end
    join
    if (ack_time < rise)
      check_value(data, 12'h2A5, "HADDR read acknowledged before rst_core_n ended");
    else
      check_value(data, 0, "HADDR read taken again after rst_core_n");
    wait (!stream_busy);
    settle();
    reset_values_expect("after rst_core_n during a field");
    expect_no_packet(3000, "field cut by rst_core_n");
    note("rst_core_n during a field");

    // first cycle after the reset: the report is ignored, the request waits
    reg_write(ADDR_SCALE, 1);
    first_cycle_accesses(0, 1, ADDR_SCALE, data);
    check_value(data, SCALE_RESET, "SCALE read in the first cycle after rst_core_n");
    settle();
    counters_expect(0, 0, 0, "report in the first cycle after rst_core_n");
    reg_expect(ADDR_STATUS, 0, "STATUS after a report in the first cycle after rst_core_n");
    field_and_packet(1, "field after rst_core_n");
    note("accesses in the first cycle after rst_core_n");

    // a request raised during a long reset waits for its end
    reg_write(ADDR_HADDR, 12'h3C6);
    long_reset_request(0, ADDR_HADDR, data);
    check_value(data, 0, "HADDR read raised during a long rst_core_n");

    // mid-refinement
    configure(1);
    stream_plain();
    field(1);
    wait_status(FIELD_ACTIVE, 1'b0, 100, "small field before rst_core_n");
    core_cycles(150 + $urandom_range(200));
    reset_pulse(0, CORE_RESET_NS * 1.3);
    settle();
    reset_values_expect("after rst_core_n during a refinement");
    expect_no_packet(5000, "refinement cut by rst_core_n");
    note("rst_core_n during a refinement");

    // mid-packet, after some beats
    configure(0);
    ready_mode = READY_OFF;
    stream_plain();
    field(0);
    wait_status(PACKET_PENDING, 1'b1, 400, "packet before rst_core_n");
    beats_before = beats_accepted;
    ready_mode = READY_ON;
    wait (beats_accepted >= beats_before + 5);
    ready_mode = READY_OFF;
    core_cycles(10);
    truncated_count = 0;
    reset_pulse(0, CORE_RESET_NS);
    settle();
    check(truncated_count >= 5 && truncated_count <= 6,
          $sformatf("%0d beats recorded before rst_core_n, expected 5 or 6", truncated_count));
    for (int b = 0; b < truncated_count; b++)
      check(truncated_beats[b] === case_beat(0, b),
            $sformatf("beat %0d before rst_core_n differs from the model", b));
    ready_mode = READY_ON;
    expect_no_packet(2000, "packet cut by rst_core_n");
    reset_values_expect("after rst_core_n during a packet");
    configure(2);
    field_and_packet(2, "field after a packet cut by rst_core_n");
    counters_expect(1, 0, 0, "end of run");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
  endtask

  task automatic run_reset_sample();
    logic [31:0] data;
    logic [31:0] status;
    realtime     ack_time;
    bit          got;
    start_run(2.0);
    load_case(0, "small_a");
    load_case(1, "small_b");
    load_case(2, "tiny");

    // packet of A held back
    configure(0);
    ready_mode = READY_OFF;
    stream_plain();
    field(0);
    wait_status(PACKET_PENDING, 1'b1, 400, "packet A");
    wait_status(REFINE_BUSY, 1'b0, 100, "refinement A");

    // B aborted by rst_sample_n while tap select drains subfield 1, with a
    // register read in flight; the reset falls 22 ns after the subfield's last
    // word entered its input register, after the drain starts and well before
    // the matrix is due
    configure(1);
    stream_plain();
    word_mark = (case_delay[1] + 2 * 512 + tap_last - 1) / 4;
    report(case_delay[1], case_pairs[1]);
    stream_launch(1, case_words[1]);
    wait (word_drive_time > report_time);
    fork
      reg_access_held(1'b0, ADDR_SNR, '0, data, ack_time, got);
      begin
        #(word_drive_time + SAMPLE_PERIOD + 22.0 - $realtime);
        reset_pulse(1, SAMPLE_RESET_NS);
      end
    join
    check_value(data, case_snr[1], "SNR read during rst_sample_n");
    wait (!stream_busy);
    settle();
    counters_expect(2, 0, 1, "field aborted by rst_sample_n");
    status_read(status);
    check(status[ABORTED] === 1'b1 && status[FIELD_ACTIVE] === 1'b0 && status[PACKET_PENDING] === 1'b1,
          $sformatf("STATUS 0x%08h after rst_sample_n during a field", status));
    reg_expect(ADDR_SWEEPS, case_sweeps[1], "SWEEPS after rst_sample_n");
    reg_expect(ADDR_SCALE, case_scale[1], "SCALE after rst_sample_n");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after rst_sample_n");
    hdata_expect_matrix(1, 0, "pair 0 finished before the abort");
    hdata_expect_matrix(0, 1, "pair 1 in the drain at the abort keeps the previous field");
    hdata_expect(0, 2, 7, "pair 2 keeps the previous field");
    hdata_expect(0, 3, 12, "pair 3 keeps the previous field");
    note("rst_sample_n aborts a field, writes no further matrix and keeps the registers");

    // first cycle after the reset: the word is dropped, the report accepted
    first_cycle_accesses(1, 1, ADDR_SWEEPS, data);
    check_value(data, case_sweeps[1], "SWEEPS read in the first cycle after rst_sample_n");
    settle();
    reg_expect(ADDR_FIELDS, 3, "FIELDS after a report in the first core cycle after rst_sample_n");
    reg_expect(ADDR_REFUSED, 0, "REFUSED after a report in the first core cycle after rst_sample_n");

    // B again; its refinement waits for packet A and survives another rst_sample_n
    stream_plain();
    field(1);
    wait_status(FIELD_ACTIVE, 1'b0, 100, "field B");
    counters_expect(4, 0, 2, "field B after the first-cycle report");
    core_cycles(200 + $urandom_range(300));
    reset_pulse(1, SAMPLE_RESET_NS * 1.5);
    settle();
    status_read(status);
    check(status[REFINE_BUSY] === 1'b1 && status[PACKET_PENDING] === 1'b1,
          $sformatf("STATUS 0x%08h while refinement B waits for packet A", status));
    reg_expect(ADDR_ABORTS, 2, "ABORTS after rst_sample_n during a refinement");
    ready_mode = READY_ON;
    expect_packet(0, "packet A held across rst_sample_n");
    expect_packet(1, "refinement B across rst_sample_n");
    note("a refinement and a pending packet survive rst_sample_n");

    configure(2);
    field_and_packet(2, "field after rst_sample_n");
    counters_expect(5, 0, 2, "end of run");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    realtime     ack_time;
    bit          got;
    start_run(2.0);
    load_case(0, "small_a");
    load_case(1, "small_b");

    // during a field, a write in flight
    configure(0);
    ready_mode     = READY_RANDOM;
    ready_permille = 600;
    stream_plain();
    word_mark = 100;
    report(case_delay[0], case_pairs[0]);
    stream_launch(0, case_words[0]);
    wait (word_drive_time > report_time);
    fork
      reg_access_held(1'b1, ADDR_HADDR, 12'h5A3, data, ack_time, got);
      begin
        #(3 * REG_PERIOD + $urandom_range(1000) / 1000.0);
        reset_pulse(2, REG_RESET_NS);
      end
    join
    reg_expect(ADDR_HADDR, 12'h5A3, "HADDR written across rst_reg_n");

    // during the refinement, a read in flight
    wait (!stream_busy);
    wait_status(FIELD_ACTIVE, 1'b0, 100, "field A");
    fork
      reg_access_held(1'b0, ADDR_SWEEPS, '0, data, ack_time, got);
      begin
        #(2 * REG_PERIOD + $urandom_range(1000) / 1000.0);
        reset_pulse(2, REG_RESET_NS * 1.5);
      end
    join
    check_value(data, case_sweeps[0], "SWEEPS read across rst_reg_n");

    expect_packet(0, "field A across rst_reg_n");
    note("rst_reg_n during a field and a refinement");

    // first cycle after the reset, with no refinement pending: the report is
    // accepted and left open, so the next field aborts it
    first_cycle_accesses(2, 0, ADDR_SCALE, data);
    check_value(data, case_scale[0], "SCALE read in the first cycle after rst_reg_n");
    settle();
    counters_expect(2, 0, 0, "report in the first core cycle after rst_reg_n");

    // a request raised during a long reset waits for its end
    long_reset_request(2, ADDR_HADDR, data);
    check_value(data, 12'h5A3, "HADDR read raised during a long rst_reg_n");

    // a slow host still holds the request after reg_ack when the reset
    // comes; reg_ack must fall in the reset window, and the request is then
    // taken again
    host_next_hold = 20;
    fork
      reg_read(ADDR_HADDR, data);
      begin
        wait (reg_ack === 1'b1);
        @(negedge clk_reg);
        reset_pulse(2, 60.0);
      end
    join
    check_value(data, 12'h5A3, "HADDR read by a slow host across rst_reg_n");
    settle();

    // during a packet with back-pressure
    configure(1);
    ready_permille = 300;
    stream_plain();
    field(1);
    wait_status(PACKET_PENDING, 1'b1, 400, "packet B");
    reset_pulse(2, REG_RESET_NS);
    expect_packet(1, "packet B across rst_reg_n");
    settle();
    counters_expect(3, 0, 1, "end of run");
    reg_expect(ADDR_SWEEPS, case_sweeps[1], "SWEEPS at the end");
    reg_expect(ADDR_SCALE, case_scale[1], "SCALE at the end");
    reg_expect(ADDR_SNR, case_snr[1], "SNR at the end");
    reg_expect(ADDR_HADDR, 12'h5A3, "HADDR at the end");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
    reg_expect(ADDR_STATUS, 32'h1 << ABORTED, "STATUS at the end");
  endtask

  // =========================================================================
  // Run: all resets together at their minimum lengths
  // =========================================================================

  task automatic run_reset_all();
    logic [31:0] data;
    realtime     ack_time;
    bit          got;
    int          beats_before;
    #1;
    $display("[%0t] outputs before the first reset: reg_ack %b, reg_rdata 0x%08h, res_valid %b, res_data 0x%016h",
             $time, reg_ack, reg_rdata, res_valid, res_data);
    reset_together();
    settle();
    monitors_on = 1'b1;
    read_id();
    load_case(0, "small_a");
    load_case(1, "small_b");
    load_case(2, "tiny");
    reset_values_expect("after the minimum resets at start");
    ready_mode = READY_ON;
    field_and_packet(0, "first field");

    // mid-field, with a write in flight
    configure(1);
    stream_plain();
    word_mark = 200;
    report(case_delay[1], case_pairs[1]);
    stream_launch(1, case_words[1]);
    wait (word_drive_time > report_time);
    fork
      reg_access_held(1'b1, ADDR_HADDR, 12'h7E1, data, ack_time, got);
      begin
        #(2 * REG_PERIOD + $urandom_range(3000) / 1000.0);
        reset_together();
      end
    join
    wait (!stream_busy);
    settle();
    reg_read(ADDR_HADDR, data);
    check(data == 12'h7E1 || data == 0, $sformatf("HADDR reads 0x%08h after a write across all resets", data));
    reg_write(ADDR_HADDR, 0);
    reset_values_expect("after the minimum resets during a field");
    expect_no_packet(3000, "field cut by all resets");

    // mid-packet
    configure(2);
    ready_mode = READY_OFF;
    stream_plain();
    field(2);
    wait_status(PACKET_PENDING, 1'b1, 400, "packet before all resets");
    beats_before = beats_accepted;
    ready_mode = READY_ON;
    wait (beats_accepted >= beats_before + 3);
    reset_together();
    settle();
    expect_no_packet(2000, "packet cut by all resets");
    reset_values_expect("after the minimum resets during a packet");

    // working afterwards
    ready_mode     = READY_RANDOM;
    ready_permille = 500;
    field_and_packet(1, "field after all resets");
    field_and_packet(2, "second field after all resets");
    counters_expect(2, 0, 0, "end of run");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
  endtask

  // =========================================================================
  // Run: resets in each cycle of a register access
  // =========================================================================

  task automatic run_sweep_register();
    logic [31:0] data;
    logic [31:0] final_value;
    realtime     ack_time;
    realtime     fall;
    realtime     rise;
    bit          got;
    bit          write;
    int          order [3] = '{2, 0, 1};
    int          positions;
    int          early;
    int          late;
    start_run(2.0);
    positions = int'(80.0 / core_period);

    foreach (order[i]) begin
      int which;
      which = order[i];
      early = 0;
      late  = 0;
      for (int k = 0; k < positions; k++) begin
        real offset;
        write  = k % 2;
        offset = k * core_period + $urandom_range(300) / 1000.0;
        reg_write(ADDR_HADDR, 12'h0C3);
        fork
          reg_access_held(write, ADDR_HADDR, 12'h93C, data, ack_time, got);
          begin
            @(posedge clk_reg);
            #(offset);
            fall = $realtime;
            reset_pulse(which, reset_min(which));
            rise = $realtime;
          end
        join
        settle();
        if (ack_time <= fall)
          early++;
        else
          late++;

        // read data: old until the reset ends, the value after the reset once it has
        if (!write) begin
          if (ack_time <= rise)
            check_value(data, 12'h0C3, $sformatf("%s at %0.2f ns: read acknowledged before the reset ended",
                                                 reset_name(which), offset));
          else
            check_value(data, which == 0 ? 0 : 12'h0C3,
                        $sformatf("%s at %0.2f ns: read taken again after the reset", reset_name(which), offset));
        end

        // written value: a core reset after the acknowledge undoes the write
        if (write)
          final_value = (which == 0 && ack_time <= rise) ? 0 : 12'h93C;
        else
          final_value = (which == 0) ? 0 : 12'h0C3;
        reg_expect(ADDR_HADDR, final_value,
                   $sformatf("%s at %0.2f ns: HADDR after a %s", reset_name(which), offset,
                             write ? "write" : "read"));
      end
      counters_expect(0, 0, 0, {reset_name(which), " sweep"});
      reg_expect(ADDR_STATUS, 0, {reset_name(which), " sweep: STATUS"});
      note($sformatf("%s swept over %0d positions of a register access (%0d acknowledged before it, %0d after)",
                     reset_name(which), positions, early, late));
    end
  endtask

  // =========================================================================
  // Run: resets in each cycle of a FIFO word crossing
  // =========================================================================

  task automatic run_sweep_fifo();
    int order [2] = '{1, 0};
    int positions;
    int fields;
    int aborts;
    start_run(2.0);
    load_case(0, "tiny");
    ready_mode = READY_ON;
    positions = 28;
    fields = 0;
    aborts = 0;

    foreach (order[i]) begin
      int which;
      which = order[i];
      for (int k = 0; k < positions; k++) begin
        real offset;
        offset = -1.8 + k * 0.6 + $urandom_range(200) / 1000.0;
        configure(0);
        stream_plain();
        word_mark = 20;
        for (int c = 0; c < 4; c++)
          stream_stop[c] = 40;
        report(case_delay[0], case_pairs[0]);
        stream_launch(0, case_words[0]);
        wait (word_drive_time > report_time);
        #(word_drive_time + SAMPLE_PERIOD + offset - $realtime);
        reset_pulse(which, reset_min(which));
        wait (!stream_busy);
        settle();
        if (which == 0) begin
          fields = 0;
          aborts = 0;
          configure(0);
        end else begin
          fields++;
          aborts++;
        end
        reg_expect(ADDR_ABORTS, aborts, $sformatf("%s at word offset %0.2f ns: ABORTS", reset_name(which), offset));
        reg_expect(ADDR_OVERFLOWS, 0, $sformatf("%s at word offset %0.2f ns: OVERFLOWS", reset_name(which), offset));
        stream_plain();
        field(0);
        fields++;
        expect_packet(0, $sformatf("%s at word offset %0.2f ns, next field", reset_name(which), offset));
        reg_expect(ADDR_FIELDS, fields, $sformatf("%s at word offset %0.2f ns: FIELDS", reset_name(which), offset));
      end
      note($sformatf("%s swept over %0d positions of a word crossing", reset_name(which), positions));
    end
  endtask

  // =========================================================================
  // Run: skewed and stopped sample valids
  // =========================================================================

  task automatic run_skew();
    int limit;
    int allowed;
    int lead;
    int band_aborts;
    logic [31:0] status;
    logic [31:0] aborts_before;
    logic [31:0] aborts_after;
    logic [64*BEATS-1:0] packet;
    bit      got;
    realtime accepted;
    start_run(2.0);
    load_case(0, "small_a");
    load_case(1, "small_b");
    load_case(2, "tiny");
    ready_mode = READY_ON;
    limit   = 456 - 16 * taps - 4 * ((taps + 2) / 4);
    allowed = (limit - 4) / 4;
    $display("[%0t] skew limit %0d samples, rx streams up to %0d words apart", $time, limit, allowed);

    // start offsets up to the limit
    configure(0);
    stream_plain();
    lead = $urandom_range(3);
    for (int c = 0; c < 4; c++)
      stream_start[c] = ((c + lead) % 4) * allowed / 3;
    field(0);
    expect_packet(0, $sformatf("chains started %0d, %0d, %0d and %0d words apart",
                               stream_start[0], stream_start[1], stream_start[2], stream_start[3]));

    // random gaps, skew held within the limit
    stream_plain();
    stream_gap_permille = 300;
    stream_skew_cap     = allowed;
    field(0);
    expect_packet(0, "random gaps within the skew limit");
    reg_expect(ADDR_ABORTS, 0, "ABORTS after skew within the limit");

    // beyond the limit
    configure(1);
    stream_plain();
    stream_start[$urandom_range(3)] = 140;
    field(1);
    expect_no_packet(3000, "chain 140 words late");
    reg_expect(ADDR_ABORTS, 1, "ABORTS after a skew of 560 samples");
    status_read(status);
    check(status[ABORTED] === 1'b1 && status[FIELD_ACTIVE] === 1'b0,
          $sformatf("STATUS 0x%08h after a skew of 560 samples", status));
    reg_write(ADDR_STATUS, 32'h1 << ABORTED);

    // a chain stopped in the second subfield; the first pair is still written
    stream_plain();
    stream_stop[2] = 200;
    field(1);
    expect_no_packet(3000, "chain 2 stopped");
    reg_expect(ADDR_ABORTS, 2, "ABORTS after a stopped chain");
    status_read(status);
    check(status[ABORTED] === 1'b1 && status[FIELD_ACTIVE] === 1'b0,
          $sformatf("STATUS 0x%08h after a stopped chain", status));
    hdata_expect_matrix(1, 0, "pair 0 before the stop");
    hdata_expect(0, 1, 5, "pair 1 keeps the previous field");
    hdata_expect(0, 3, 9, "pair 3 keeps the previous field");
    reg_write(ADDR_STATUS, 32'h1 << ABORTED);

    // a chain stopped in the last subfield, the others running on
    configure(0);
    stream_plain();
    stream_stop[1] = last_field_word(0) - 10;
    stream_tail    = 160;
    field(0);
    expect_no_packet(3000, "chain 1 stopped in the last subfield");
    reg_expect(ADDR_ABORTS, 3, "ABORTS after a chain stopped in the last subfield");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after skew and stopped chains");
    note("skew beyond the limit and stopped chains abort the field");

    // Chain 3 leads by 40 to 48 samples more than the limit, inside the band
    // where the clock phases decide. Its lane of tap 0 runs on into the extra
    // subfield, which can end on a bank entry already freed by the drain.
    configure(2);
    band_aborts = 0;
    for (lead = limit / 4 + 10; lead <= limit / 4 + 12; lead++) begin
      stream_plain();
      for (int c = 0; c < 3; c++)
        stream_start[c] = lead;
      stream_tail = 200;
      reg_read(ADDR_ABORTS, aborts_before);
      field(2);
      take_packet(packet, got, accepted, 3000);
      reg_read(ADDR_ABORTS, aborts_after);
      if (got) begin
        compare_packet(2, packet, $sformatf("chain 3 leading by %0d samples", 4 * lead));
        check(aborts_after == aborts_before,
              $sformatf("chain 3 leading by %0d samples: a packet and an abort", 4 * lead));
      end else begin
        check(aborts_after == aborts_before + 1,
              $sformatf("chain 3 leading by %0d samples: neither a packet nor an abort", 4 * lead));
        band_aborts++;
      end
      status_read(status);
      check(status[FIELD_ACTIVE] === 1'b0,
            $sformatf("STATUS 0x%08h after chain 3 led by %0d samples", status, 4 * lead));
    end
    reg_write(ADDR_STATUS, 32'h1 << ABORTED);
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after the skew band");

    // working afterwards
    configure(2);
    stream_plain();
    stream_gap_permille = 100;
    stream_skew_cap     = allowed / 2;
    field(2);
    expect_packet(2, "field after the aborts");
    counters_expect(9, 0, 3 + band_aborts, "end of run");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
  endtask

  // =========================================================================
  // Run: field rules
  // =========================================================================

  task automatic run_fields();
    logic [31:0] status;
    int          beats_before;
    start_run(2.0);
    load_case(0, "field_a");
    load_case(1, "field_b");
    load_case(2, "small_a");
    load_case(3, "small_b");
    ready_mode = READY_ON;

    // a second report before the refinement has loaded its last candidate
    configure(0);
    stream_plain();
    field(0);
    wait_status(FIELD_ACTIVE, 1'b0, 100, "field A");
    stream_plain();
    report(case_delay[1], case_pairs[1]);
    stream_launch(1, case_words[1]);
    counters_expect(1, 1, 0, "report during refinement A");
    status_read(status);
    check(status[REFUSED] === 1'b1 && status[FIELD_ACTIVE] === 1'b0,
          $sformatf("STATUS 0x%08h after a refused report", status));
    expect_packet(0, "field A with a refused report during its refinement");
    wait (!stream_busy);
    expect_no_packet(3000, "refused field");
    reg_write(ADDR_STATUS, 32'h1 << REFUSED);
    note("a report too early is refused and counted");

    // a packet held back while the next field arrives
    ready_mode = READY_OFF;
    configure(1);
    field(1);
    wait_status(PACKET_PENDING, 1'b1, 400, "packet B");
    wait_status(REFINE_BUSY, 1'b0, 100, "refinement B");
    configure(2);
    field(2);
    wait_status(FIELD_ACTIVE, 1'b0, 100, "field C");
    beats_before = beats_accepted;
    core_cycles(8000);
    check(beats_accepted == beats_before, "beats accepted while res_ready was low");
    status_read(status);
    check(status[REFINE_BUSY] === 1'b1 && status[PACKET_PENDING] === 1'b1,
          $sformatf("STATUS 0x%08h while refinement C waits for packet B", status));
    ready_mode     = READY_RANDOM;
    ready_permille = 500;
    expect_packet(1, "packet B held back");
    expect_packet(2, "refinement C after packet B");
    counters_expect(3, 1, 0, "held packet");
    note("a held packet stalls the next refinement and stays intact");

    // a report while a field is in collection
    ready_mode = READY_ON;
    configure(3);
    stream_plain();
    stream_stop[0] = 300;
    stream_stop[1] = 300;
    stream_stop[2] = 300;
    stream_stop[3] = 300;
    field(2);
    stream_plain();
    field(3);
    expect_packet(3, "field after a restarted one");
    expect_no_packet(500, "restarted field");
    counters_expect(5, 1, 1, "report during a field");
    status_read(status);
    check(status[ABORTED] === 1'b1, $sformatf("STATUS 0x%08h after a report during a field", status));
    reg_write(ADDR_STATUS, 32'h1 << ABORTED);
    note("a report during a field aborts it and starts the new one");

    // a field one word short, aborted by the next report
    configure(2);
    stream_plain();
    for (int c = 0; c < 4; c++)
      stream_stop[c] = last_field_word(2);
    field(2);
    expect_no_packet(3000, "field one word short");
    status_read(status);
    check(status[FIELD_ACTIVE] === 1'b1, $sformatf("STATUS 0x%08h with a field one word short", status));
    configure(3);
    stream_plain();
    field(3);
    expect_packet(3, "field after one a word short");
    counters_expect(7, 1, 2, "field one word short");
    note("a field one word short stays open until the next report");

    // Malformed reports in the middle of a field, with the rx valids quiet
    // around each. A delay below the tap centre exists only for TAPS of 3
    // or more.
    reg_write(ADDR_STATUS, 32'hF00);
    configure(2);
    stream_plain();
    report(case_delay[2], case_pairs[2]);
    stream_launch(2, case_words[2]);
    wait (stream_sent[0] >= case_words[2] / 2);
    stream_pause = 1'b1;
    report(case_delay[2], 0);
    report(case_delay[2], 300);
    if (tap_centre > 0)
      report(tap_centre - 1, 1);
    status_read(status);
    check(status[FIELD_ACTIVE] === 1'b1 && status[REFUSED] === 1'b1 && status[ABORTED] === 1'b0,
          $sformatf("STATUS 0x%08h after malformed reports during a field", status));
    while ($realtime < report_time + SETTLE_NS + 0.1)
      @(posedge clk_sample);
    stream_pause = 1'b0;
    wait (!stream_busy);
    expect_packet(2, "field with malformed reports during its collection");
    hdata_expect_matrix(2, case_pairs[2] - 1, "last pair of the field with malformed reports");
    counters_expect(8, (tap_centre > 0) ? 4 : 3, 2, "malformed reports during a field");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
    note("malformed reports during a field are refused and the field goes on");
  endtask

  // =========================================================================
  // Run: full-scale rank-one channel and zero matrix
  // =========================================================================

  task automatic run_corner();
    logic [31:0] entry;
    start_run(2.0);
    load_case(0, "rank1");
    load_case(1, "zero");
    load_case(2, "ranks");
    ready_mode = READY_ON;

    // full-scale rank one at scale 0; SCALE rewritten during the field
    configure(0);
    stream_plain();
    report(case_delay[0], case_pairs[0]);
    stream_launch(0, case_words[0]);
    reg_write(ADDR_SCALE, 3);
    wait (!stream_busy);
    expect_packet(0, "full-scale rank-one channel");
    for (int e = 0; e < 16; e++) begin
      hdata_read(0, e, entry);
      check_value(entry, case_entry(0, 0, e), $sformatf("rank-one: HDATA entry %0d", e));
      check((entry[15:0] == 16'd8191 || entry[15:0] == 16'hE001)
            && (entry[31:16] == 16'd8191 || entry[31:16] == 16'hE001),
            $sformatf("rank-one: entry %0d is 0x%08h, not at the clip value", e, entry));
    end
    note("rank-one matrix stored at the clip value");

    // zero matrix
    configure(1);
    stream_plain();
    field(1);
    expect_packet(1, "zero matrix");
    hdata_expect_matrix(1, 0, "zero matrix");

    // rank one again with back-pressure, after the zero matrix
    configure(0);
    ready_mode     = READY_RANDOM;
    ready_permille = 250;
    stream_plain();
    field(0);
    expect_packet(0, "rank-one channel with random res_ready");

    // a full-rank channel in pair 0, pushed to rank 15 by stronger rank-one
    // channels, wins on capacity
    configure(2);
    ready_mode = READY_ON;
    stream_plain();
    field(2);
    expect_packet(2, "winner at the last rank");
    counters_expect(4, 0, 0, "end of run");
    reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  // One process for each run keeps the generated code in small pieces.
  bit run_go;
  bit run_done;

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_sample") begin
      run_reset_sample();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_reg") begin
      run_reset_reg();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_all") begin
      run_reset_all();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "sweep_register") begin
      run_sweep_register();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "sweep_fifo") begin
      run_sweep_fifo();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "skew") begin
      run_skew();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "fields") begin
      run_fields();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "corner") begin
      run_corner();
      run_done = 1'b1;
    end
  end

  // The longest run (registers) ends near 76 us.
  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, WATCHDOG_US));
    $finish;
  end

  initial begin : main
    // inputs and state, explicitly, so that a random start of the bench itself changes nothing
    errors = 0;
    checks = 0;
    taps = 4;
    tap_centre = 1;
    tap_last = 2;
    monitors_on = 1'b0;
    core_clock_on = 1'b1;
    reg_lock = 1'b0;
    reg_timeout = 400;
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
    res_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    prev_req = 1'b0;
    prev_ack = 1'b0;
    foreach (win_low[i]) begin
      win_low[i]  = 0;
      win_high[i] = 0;
    end
    core_zone = 1'b0;
    core_zone_edges = 0;
    reg_zone = 1'b0;
    reg_zone_edges = 0;
    last_valid_time = 0;
    report_time = 0;
    field_end_capture = 0;
    word_drive_time = 0;
    word_mark = -1;
    stream_busy = 1'b0;
    stream_pause = 1'b0;
    stream_go = 1'b0;
    report_go = 1'b0;
    host_go = 1'b0;
    host_done = 1'b0;
    host_now = 1'b0;
    host_next_now = 1'b0;
    host_next_hold = 0;
    reg_window_core = 1'b0;
    reg_window_reg = 1'b0;
    core_window = 1'b0;
    run_go = 1'b0;
    run_done = 1'b0;
    ready_mode = READY_ON;
    ready_permille = 500;
    beat_count = 0;
    beats_accepted = 0;
    truncated_count = 0;
    held = 1'b0;
    stream_plain();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] run %s, seed %0d, core period %0.3f ns", $time, test_name, seed, core_period);

    if (!(test_name inside {"workload", "registers", "reset_core", "reset_sample", "reset_reg", "reset_all",
                            "sweep_register", "sweep_fifo", "skew", "fields", "corner"})) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
    run_go = 1'b1;
    wait (run_done);

    core_cycles(20);
    $display("[%0t] run %s: %0d checks, %0d failed", $time, test_name, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
