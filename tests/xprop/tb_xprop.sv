// ===========================================================================
// tb_xprop.sv : four-state start-up and reset bench of bft
// ===========================================================================

`timescale 1ns / 1ps

module tb_xprop;

  localparam real CORE_PERIOD     = 1.0;
  localparam real SAMPLE_PERIOD   = 2.272;
  localparam real REG_PERIOD      = 5.0;
  localparam real CORE_RESET_NS   = 20.0;
  localparam real SAMPLE_RESET_NS = 10.0;
  localparam real REG_RESET_NS    = 20.0;
  localparam int  RELEASE_EDGES   = 3;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_SWEEPS = 12'h004;
  localparam logic [11:0] ADDR_SCALE  = 12'h008;
  localparam logic [11:0] ADDR_SNR    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_FIELDS = 12'h014;
  localparam logic [11:0] ADDR_ABORTS = 12'h01C;
  localparam logic [11:0] ADDR_HADDR  = 12'h030;
  localparam logic [11:0] ADDR_HDATA  = 12'h034;

  // One pair with the earliest tap at sample 0 needs 130 words a chain.
  localparam int FIELD_DELAY  = 6;
  localparam int FIELD_PAIRS  = 1;
  localparam int FIELD_WORDS  = 140;
  localparam int PACKET_BEATS = 19;
  localparam int PACKET_WAIT  = 20000;
  localparam int ACK_WAIT     = 200;

  // =========================================================================
  // Ports of the block
  // =========================================================================

  logic        clk_core;
  logic        clk_sample;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_sample_n;
  logic        rst_reg_n;
  logic [3:0]  rx_valid;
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

  // The RTL takes the block's tap count. A netlist has it built in.
`ifdef BFT_TAPS
  bft #(
    .TAPS (`BFT_TAPS)
  ) dut (
`else
  bft dut (
`endif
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
  // Clocks
  // =========================================================================

  initial begin
    clk_core = 1'b0;
    #0.413;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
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

  // =========================================================================
  // Unknown outputs
  // =========================================================================

  // Each output is sampled at the falling edge of its clock, half a cycle
  // after the registers that drive it have settled.
  string phase = "start";
  bit    core_armed;
  bit    reg_armed;
  bit    scan_armed;
  int    unknown [string];
  string first_unknown [string];
  int    errors;

  function automatic void flag(input string signal, input string value);
    if (!unknown.exists(signal)) begin
      unknown[signal]       = 0;
      first_unknown[signal] = $sformatf("%s at %t", value, $time);
    end
    unknown[signal]++;
  endfunction

  always @(negedge clk_core) begin
    if (core_armed) begin
      if ($isunknown(res_valid))
        flag("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(res_last))
        flag("res_last", $sformatf("%b", res_last));
      if (res_valid === 1'b1 && $isunknown(res_data))
        flag("res_data", $sformatf("%h", res_data));
    end
    if (scan_armed && $isunknown(scan_out))
      flag("scan_out", $sformatf("%b", scan_out));
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      if ($isunknown(reg_ack))
        flag("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        flag("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // One line a phase, then the counts start again
  task automatic close_phase(input string done, input bit ok);
    string text;
    bit    clean;
    clean = (unknown.size() == 0);
    text  = "";
    foreach (unknown[signal])
      text = {text, $sformatf(" %s unknown %0d times, first %s;", signal, unknown[signal],
                              first_unknown[signal])};
    if (clean && ok) begin
      $display("ITEM %s ok %s, ends at %t", phase, done, $time);
    end else begin
      errors++;
      $display("ITEM %s FAIL %s, ends at %t;%s", phase, done, $time, text);
      $error("xprop: phase %s failed", phase);
    end
    unknown.delete();
    first_unknown.delete();
  endtask

  function automatic string watched();
    string text;
    text = "";
    if (core_armed)
      text = {text, " res_valid res_last res_data"};
    if (reg_armed)
      text = {text, " reg_ack reg_rdata"};
    if (scan_armed)
      text = {text, " scan_out"};
    return text;
  endfunction

  // =========================================================================
  // Resets
  // =========================================================================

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

  // Monitors are armed on the third rising edge after the release and
  // stay armed from then on, through every later reset.
  task automatic arm_core();
    repeat (RELEASE_EDGES) @(posedge clk_core);
    core_armed = 1'b1;
  endtask

  task automatic arm_reg();
    repeat (RELEASE_EDGES) @(posedge clk_reg);
    reg_armed = 1'b1;
  endtask

  task automatic arm_sample();
    repeat (RELEASE_EDGES) @(posedge clk_sample);
  endtask

  // =========================================================================
  // Register port
  // =========================================================================

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit got);
    int count;
    @(posedge clk_reg);
    #1.0;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = write ? wdata : 'x;
    count     = 0;
    do begin
      @(negedge clk_reg);
      count++;
    end while (reg_ack !== 1'b1 && count < ACK_WAIT);
    got   = (reg_ack === 1'b1);
    rdata = reg_rdata;
    @(posedge clk_reg);
    #1.0;
    reg_req   = 1'b0;
    reg_we    = 'x;
    reg_addr  = 'x;
    reg_wdata = 'x;
    count     = 0;
    while (reg_ack !== 1'b0 && count < ACK_WAIT) begin
      @(negedge clk_reg);
      count++;
    end
    got = got && (reg_ack === 1'b0);
  endtask

  int accesses;
  int acknowledged;

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit got;
    reg_access(1'b0, addr, '0, data, got);
    accesses++;
    acknowledged += got;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          got;
    reg_access(1'b1, addr, data, unused, got);
    accesses++;
    acknowledged += got;
  endtask

  // =========================================================================
  // Field
  // =========================================================================

  // The rx valids are quiet for 20 ns before and 5 ns after the report.
  task automatic report();
    #25.0;
    @(posedge clk_core);
    #0.2;
    sync_valid = 1'b1;
    sync_delay = 16'(FIELD_DELAY);
    sync_pairs = 9'(FIELD_PAIRS);
    @(posedge clk_core);
    #0.2;
    sync_valid = 1'b0;
    sync_delay = 'x;
    sync_pairs = 'x;
    #6.0;
  endtask

  task automatic stream(input int words);
    for (int word = 0; word < words; word++) begin
      @(posedge clk_sample);
      #0.3;
      rx_valid = 4'hF;
      for (int chain = 0; chain < 4; chain++)
        rx_data[chain] = {$urandom(), $urandom()};
    end
    @(posedge clk_sample);
    #0.3;
    rx_valid = 4'h0;
    for (int chain = 0; chain < 4; chain++)
      rx_data[chain] = 'x;
  endtask

  int          beats;
  int          packets;
  logic [63:0] packet_sum;

  always @(posedge clk_core) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      beats++;
      packet_sum = {packet_sum[62:0], packet_sum[63]} ^ res_data;
      if (res_last === 1'b1)
        packets++;
    end
  end

  // =========================================================================
  // Phases
  // =========================================================================

  logic [31:0] data;
  logic [3:0]  taps;

  initial begin
    $timeformat(-9, 3, " ns", 1);

    // The design's own assertions read unknown state until the first reset
    // reaches its registers, so they start once every domain is out of it.
    $assertoff(0, dut);

    // Every register and memory starts unknown, and so does every data
    // input while its qualifier is low.
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    rst_reg_n    = 1'b1;
    rx_valid     = 4'h0;
    for (int chain = 0; chain < 4; chain++)
      rx_data[chain] = 'x;
    sync_valid = 1'b0;
    sync_delay = 'x;
    sync_pairs = 'x;
    res_ready  = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 'x;
    reg_addr   = 'x;
    reg_wdata  = 'x;
    scan_en    = 1'b0;
    scan_in    = 'x;
    #3.1;

    // All three resets at their minimum lengths
    phase = "reset_all";
    fork
      reset_pulse(0, CORE_RESET_NS);
      reset_pulse(1, SAMPLE_RESET_NS);
      reset_pulse(2, REG_RESET_NS);
    join
    fork
      arm_core();
      arm_reg();
      arm_sample();
    join
    scan_armed = 1'b1;
    $asserton(0, dut);
    repeat (8) @(posedge clk_reg);
    close_phase({"watched", watched()}, core_armed && reg_armed);

    // Short register access
    phase    = "registers";
    accesses = 0;
    acknowledged = 0;
    reg_read(ADDR_ID, data);
    taps = data[3:0];
    reg_write(ADDR_SCALE, 32'd3);
    reg_write(ADDR_SWEEPS, 32'd1);
    reg_write(ADDR_SNR, 32'd8);
    reg_read(ADDR_SWEEPS, data);
    reg_read(ADDR_STATUS, data);
    reg_read(ADDR_FIELDS, data);
    close_phase($sformatf("%0d of %0d accesses acknowledged, TAPS %0d", acknowledged, accesses, taps),
                acknowledged == accesses);

    // One small field and its result packet
    phase     = "field";
    res_ready = 1'b1;
    beats      = 0;
    packets    = 0;
    packet_sum = '0;
    report();
    stream(FIELD_WORDS);
    for (int cycle = 0; cycle < PACKET_WAIT && packets == 0; cycle++)
      @(posedge clk_core);
    accesses = 0;
    acknowledged = 0;
    reg_read(ADDR_FIELDS, data);
    reg_write(ADDR_HADDR, 32'h000);
    reg_read(ADDR_HDATA, data);
    close_phase($sformatf("%0d beats, %0d packet (sum %h), %0d of %0d accesses acknowledged", beats,
                          packets, packet_sum, acknowledged, accesses),
                beats == PACKET_BEATS && packets == 1 && acknowledged == accesses);

    // Sample reset alone in the middle of a field
    phase = "reset_sample";
    report();
    fork
      stream(FIELD_WORDS);
      begin
        #100.0;
        reset_pulse(1, SAMPLE_RESET_NS);
        arm_sample();
      end
    join
    accesses = 0;
    acknowledged = 0;
    reg_read(ADDR_ABORTS, data);
    reg_read(ADDR_STATUS, data);
    close_phase($sformatf("%0d of %0d accesses acknowledged", acknowledged, accesses),
                acknowledged == accesses);

    // Register reset alone during an access, which is taken again after it
    phase = "reset_reg";
    accesses = 0;
    acknowledged = 0;
    fork
      reg_read(ADDR_ID, data);
      begin
        @(posedge reg_req);
        #7.0;
        reset_pulse(2, REG_RESET_NS);
        arm_reg();
      end
    join
    reg_read(ADDR_SWEEPS, data);
    close_phase($sformatf("%0d of %0d accesses acknowledged", acknowledged, accesses),
                acknowledged == accesses);

    // Core reset alone
    phase = "reset_core";
    reset_pulse(0, CORE_RESET_NS);
    arm_core();
    repeat (RELEASE_EDGES) @(posedge clk_reg);
    accesses = 0;
    acknowledged = 0;
    reg_read(ADDR_ID, data);
    reg_read(ADDR_STATUS, data);
    close_phase($sformatf("%0d of %0d accesses acknowledged", acknowledged, accesses),
                acknowledged == accesses);

    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d phases", errors);
    $finish;
  end

  initial begin
    #200000.0;
    $display("ITEM %s FAIL time-out at %t", phase, $time);
    $error("xprop: time-out");
    $finish;
  end

endmodule
