// ===========================================================================
// tb_scan.sv : scan shift bench of a stitched bft netlist
// ===========================================================================

`timescale 1ns / 1ps

module tb_scan;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  SNAPSHOTS    = 32;

  // CHAINS, LENGTH, PARITY, CLOCK, MAX_LENGTH and flop_qn(chain, position),
  // written for the netlist under test from its chain record
  `include "scan_chains.svh"

  // =========================================================================
  // Ports of the block
  // =========================================================================

  logic        clk_core;
  logic        clk_sample;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_sample_n;
  logic        rst_reg_n;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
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
    .rx0_valid    (1'b0),
    .rx0_data     (64'd0),
    .rx1_valid    (1'b0),
    .rx1_data     (64'd0),
    .rx2_valid    (1'b0),
    .rx2_data     (64'd0),
    .rx3_valid    (1'b0),
    .rx3_data     (64'd0),
    .sync_valid   (1'b0),
    .sync_delay   (16'd0),
    .sync_pairs   (9'd0),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data),
    .res_ready    (1'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Shift clocks
  // =========================================================================

  // Every clock port runs at the shift rate, each with its own phase inside
  // the shift cycle, so that reading the flops between the edges shows
  // which clock each one shifts on.
  localparam real CORE_EDGE   = 2.0;
  localparam real SAMPLE_EDGE = 4.5;
  localparam real REG_EDGE    = 7.0;
  localparam real READ_DELAY  = 1.0;
  localparam real READ_TIME   = 9.5;

  task automatic shift_clock(ref logic clock, input real first_edge);
    clock = 1'b0;
    #(first_edge);
    forever begin
      clock = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clock = 1'b0;
      #(SHIFT_PERIOD / 2.0);
    end
  endtask

  initial shift_clock(clk_core, CORE_EDGE);
  initial shift_clock(clk_sample, SAMPLE_EDGE);
  initial shift_clock(clk_reg, REG_EDGE);

  // =========================================================================
  // Patterns
  // =========================================================================

  // Each chain gets the same three patterns back to back: alternating,
  // a walking one in zeros, then pseudo-random bits. A pattern bit driven
  // before shift edge k must reach scan_out after edge k + LENGTH - 1,
  // inverted when the chain's parity is 1.
  localparam int ALTERNATING_END = MAX_LENGTH + 16;
  localparam int WALKING_ONE     = ALTERNATING_END + MAX_LENGTH;
  localparam int WALKING_END     = WALKING_ONE + MAX_LENGTH + 1;
  localparam int SHIFTS          = WALKING_END + MAX_LENGTH + SNAPSHOTS;

  bit pattern [CHAINS][SHIFTS];

  function automatic string pattern_name(input int index);
    if (index < ALTERNATING_END)
      return "alternating";
    if (index < WALKING_END)
      return "walking one";
    return "random";
  endfunction

  initial begin
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1D2C_3B4A ^ (32'h0101_0101 * (chain + 1));
      for (int index = 0; index < SHIFTS; index++) begin
        if (index < ALTERNATING_END) begin
          pattern[chain][index] = index[0];
        end else if (index < WALKING_END) begin
          pattern[chain][index] = (index == WALKING_ONE);
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[chain][index] = lfsr[0];
        end
      end
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int    out_errors [CHAINS][3];
  int    out_checks [CHAINS][3];
  string first_error [CHAINS];
  bit    flop_bad [CHAINS][MAX_LENGTH];
  int    flop_checks [CHAINS];

  function automatic int pattern_kind(input int index);
    return (index < ALTERNATING_END) ? 0 : (index < WALKING_END) ? 1 : 2;
  endfunction

  function automatic int clock_index(input string clock);
    return (clock == "clk_core") ? 0 : (clock == "clk_sample") ? 1 : (clock == "clk_reg") ? 2 : 3;
  endfunction

  // Outputs are read after the last clock edge of shift k.
  task automatic check_outputs(input int shift);
    int source;
    int kind;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = shift - LENGTH[chain] + 1;
      if (source >= 0) begin
        kind     = pattern_kind(source);
        expected = pattern[chain][source] ^ PARITY[chain];
        out_checks[chain][kind]++;
        if (scan_out[chain] !== expected) begin
          if (out_errors[chain][0] + out_errors[chain][1] + out_errors[chain][2] == 0)
            first_error[chain] = $sformatf("scan_out[%0d] %b after shift %0d, expected %b (%s bit %0d)",
                                           chain, scan_out[chain], shift, expected,
                                           pattern_name(source), source);
          out_errors[chain][kind]++;
        end
      end
    end
  endtask

  // Flops are read after each of the three clock edges of shift k. A flop
  // holds its new bit from its own chain's clock edge on, and its old bit
  // before it.
  task automatic check_flops(input int shift, input int edges_done);
    bit shifted;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted = clock_index(CLOCK[chain]) < edges_done;
      if (edges_done == 3)
        flop_checks[chain]++;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        expected = ~(pattern[chain][shift - position - (shifted ? 0 : 1)] ^ position[0]);
        if (flop_qn(chain, position) !== expected)
          flop_bad[chain][position] = 1'b1;
      end
    end
  endtask

  // =========================================================================
  // Shift
  // =========================================================================

  int failures;

  initial begin
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    rst_reg_n    = 1'b1;
    scan_en      = 1'b1;
    scan_in      = '0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][shift];
      if (shift >= SHIFTS - SNAPSHOTS) begin
        #(CORE_EDGE + READ_DELAY);
        check_flops(shift, 1);
        #(SAMPLE_EDGE - CORE_EDGE);
        check_flops(shift, 2);
        #(REG_EDGE - SAMPLE_EDGE);
        check_flops(shift, 3);
        #(READ_TIME - REG_EDGE - READ_DELAY);
      end else begin
        #(READ_TIME);
      end
      check_outputs(shift);
      #(SHIFT_PERIOD - READ_TIME);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int bad_flops;
      int first_bad;
      bad_flops = 0;
      first_bad = -1;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (flop_bad[chain][position]) begin
          bad_flops++;
          if (first_bad < 0)
            first_bad = position;
        end
      end
      if (out_errors[chain][0] + out_errors[chain][1] + out_errors[chain][2] + bad_flops == 0
          && out_checks[chain][0] > 0 && out_checks[chain][1] > 0 && out_checks[chain][2] > 0
          && flop_checks[chain] == SNAPSHOTS) begin
        $display("CHAIN %0d %s %0d %0d ok: alternating, walking one and random bits emerge after %0d shifts with parity %0d, %0d of %0d flops shift on %s in %0d snapshots",
                 chain, CLOCK[chain], LENGTH[chain], PARITY[chain], LENGTH[chain], PARITY[chain],
                 LENGTH[chain], LENGTH[chain], CLOCK[chain], flop_checks[chain]);
      end else begin
        failures++;
        $display("CHAIN %0d %s %0d %0d FAIL: output errors %0d alternating, %0d walking one, %0d random (%s); %0d of %0d flops wrong%s",
                 chain, CLOCK[chain], LENGTH[chain], PARITY[chain], out_errors[chain][0],
                 out_errors[chain][1], out_errors[chain][2],
                 first_error[chain].len() > 0 ? first_error[chain] : "none", bad_flops, LENGTH[chain],
                 first_bad >= 0 ? $sformatf(", first at position %0d", first_bad) : "");
        $error("scan: chain %0d failed", chain);
      end
    end
    $display("SCAN %s %0d shifts", failures == 0 ? "PASS" : "FAIL", SHIFTS);
    $finish;
  end

endmodule
