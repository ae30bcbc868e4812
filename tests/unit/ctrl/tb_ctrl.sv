// ===========================================================================
// tb_ctrl.sv : control, register and result bench with stand-ins
// ===========================================================================

`timescale 1ps / 1ps

module tb_ctrl;

  import bench_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int SAMPLE_HALF = 1136;
  localparam int REG_HALF    = 2500;

  // A run with +core_half=N slows the core clock below the register clock,
  // which the handshake must also survive. The minimum reset lengths are four
  // cycles of the slowest clock that each reset clears.
  int  core_half       = 588;
  bit  register_only   = 1'b0;
  int  CORE_RESET_PS   = 20000;
  int  SAMPLE_RESET_PS = 10000;
  int  REG_RESET_PS    = 20000;

  initial begin
    if ($value$plusargs("core_half=%d", core_half)) begin
      register_only   = 1'b1;
      CORE_RESET_PS   = (8 * core_half > 20000) ? 8 * core_half : 20000;
      SAMPLE_RESET_PS = (8 * core_half > 10000) ? 8 * core_half : 10000;
      REG_RESET_PS    = CORE_RESET_PS;
    end
  end

  logic clk_core   = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_reg_n    = 1'b0;

  initial begin
    #1;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #313;
    forever #(SAMPLE_HALF) clk_sample = ~clk_sample;
  end

  initial begin
    #777;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        sync_valid = 1'b0;
  logic [15:0] sync_delay = '0;
  logic [8:0]  sync_pairs = '0;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  bft #(
    .TAPS (4)
  ) u_dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .rst_reg_n    (rst_reg_n),
    .rx0_valid    (1'b0),
    .rx0_data     ('0),
    .rx1_valid    (1'b0),
    .rx1_data     ('0),
    .rx2_valid    (1'b0),
    .rx2_data     ('0),
    .rx3_valid    (1'b0),
    .rx3_data     ('0),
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
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Register addresses
  // ==========================================================================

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

  // ==========================================================================
  // Host side of the register port
  // ==========================================================================

  int unsigned ack_count = 0;
  logic        ack_before = 1'b0;
  time         last_ack_time = 0;

  always @(posedge clk_reg) begin
    ack_before <= reg_ack;
    if (reg_ack && !ack_before) begin
      ack_count     <= ack_count + 1;
      last_ack_time <= $time;
    end
  end

  // Raises a request at a falling edge and holds it until the acknowledge.
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    int cycles;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    cycles    = 0;
    ok        = 1'b0;
    while (cycles < 400) begin
      @(posedge clk_reg);
      if (reg_ack) begin
        ok = 1'b1;
        break;
      end
      cycles++;
    end
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    cycles  = 0;
    while (reg_ack && cycles < 50) begin
      @(posedge clk_reg);
      cycles++;
    end
    check(ok, $sformatf("register access to 0x%03x acknowledged", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit ok;
    reg_access(1'b1, addr, wdata, unused, ok);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit ok;
    reg_access(1'b0, addr, '0, rdata, ok);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    check(rdata === value, $sformatf("%s: read 0x%08x, expected 0x%08x", what, rdata, value));
  endtask

  // ==========================================================================
  // Acknowledge during reset
  // ==========================================================================

  // Once a reset input has been low for four register clock edges, the
  // handshake is in reset and reg_ack must be low.
  int reg_low_edges;
  int core_low_edges;

  always @(posedge clk_reg) begin
    reg_low_edges  <= rst_reg_n ? 0 : reg_low_edges + 1;
    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;
    if (reg_low_edges >= 4 || core_low_edges >= 4) begin
      check(!reg_ack, "reg_ack low while the handshake is in reset");
    end
  end

  // ==========================================================================
  // Synchronizer reports
  // ==========================================================================

  task automatic send_report(input int unsigned delay, input int unsigned pairs);
    @(negedge clk_core);
    sync_valid = 1'b1;
    sync_delay = 16'(delay);
    sync_pairs = 9'(pairs);
    @(negedge clk_core);
    sync_valid = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // Norms with many repeats, so that ties decide ranks.
  task automatic draw_norms(input int unsigned pairs, input int unsigned spread);
    for (int pair = 0; pair < 256; pair++) begin
      norm_of_pair[pair] = (pair < pairs) ? 1000 * $urandom_range(spread, 0) : 0;
    end
  endtask

  task automatic wait_field_done(input string what);
    int cycles;
    cycles = 0;
    while (!u_dut.field_done && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
    end
    check(u_dut.field_done, $sformatf("%s: field done", what));
    @(posedge clk_core);
  endtask

  task automatic wait_refinements(input int unsigned target, input string what);
    int cycles;
    cycles = 0;
    while (refine_count < target && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
    end
    check(refine_count >= target, $sformatf("%s: refinement %0d started", what, target));
  endtask

  task automatic wait_packets(input int unsigned target, input string what);
    int cycles;
    cycles = 0;
    while (packets_done < target && cycles < 40000) begin
      @(posedge clk_core);
      cycles++;
    end
    check(packets_done >= target, $sformatf("%s: packet %0d received", what, target));
  endtask

  // ==========================================================================
  // Candidate reference
  // ==========================================================================

  typedef struct {
    int unsigned count;
    int unsigned pair [16];
  } candidates_t;

  candidates_t expected_candidates [$];

  // At each field_done the sixteen largest norms are ranked, largest first and
  // the lower pair first among equals.
  always @(posedge clk_core) begin
    if (bench_ready && u_dut.field_done && !u_dut.core_domain_rst) begin
      candidates_t reference;
      int unsigned pairs;
      bit taken [256];
      taken = '{default: 1'b0};
      pairs = field_pairs_seen;
      reference.count = (pairs < 16) ? pairs : 16;
      for (int rank = 0; rank < 16; rank++) begin
        int best;
        best = -1;
        for (int pair = 0; pair < int'(pairs); pair++) begin
          if (!taken[pair] && (best < 0 || norm_of_pair[pair] > norm_of_pair[best])) begin
            best = pair;
          end
        end
        reference.pair[rank] = (best < 0) ? 0 : best;
        if (best >= 0) begin
          taken[best] = 1'b1;
        end
      end
      expected_candidates.push_back(reference);
    end
  end

  // ==========================================================================
  // Packet reference
  // ==========================================================================

  typedef logic [18:0][63:0] packet_t;

  packet_t     expected_packets [$];
  int unsigned refinements_seen = 0;
  int unsigned candidate_checks = 0;

  always @(negedge clk_core) begin
    if (!bench_ready) begin
      refinements_seen = refine_count;
    end else if (refine_count != refinements_seen) begin
      candidates_t reference;
      packet_t     packet;
      int unsigned winner;
      logic [31:0] best_score;
      logic [127:0] values;
      refinements_seen = refine_count;

      if (expected_candidates.size() == 0) begin
        check(1'b0, "refinement without a completed field");
      end else begin
        reference = expected_candidates.pop_front();
        check(copied_count == reference.count,
              $sformatf("candidate count %0d, expected %0d", copied_count, reference.count));
        for (int rank = 0; rank < int'(reference.count); rank++) begin
          check(copied_pair[rank] == reference.pair[rank],
                $sformatf("rank %0d holds pair %0d, expected %0d (norm %0d and %0d)", rank,
                          copied_pair[rank], reference.pair[rank],
                          norm_of_pair[copied_pair[rank]], norm_of_pair[reference.pair[rank]]));
        end
        candidate_checks++;
      end

      winner     = 0;
      best_score = '0;
      for (int rank = 0; rank < int'(copied_count); rank++) begin
        logic [127:0] candidate;
        logic [31:0]  score;
        for (int column = 0; column < 4; column++) begin
          candidate[32*column +: 32] = singular_value(refine_count, rank, column);
        end
        score = score_of(candidate, 4'(copied_snr));
        if (rank == 0 || score > best_score) begin
          winner     = rank;
          best_score = score;
          values     = candidate;
        end
      end

      packet[0] = {best_score, 12'd0, 4'(winner), 3'd0, 5'(copied_count), 8'(copied_pair[winner])};
      packet[1] = values[63:0];
      packet[2] = values[127:64];
      for (int word = 0; word < 8; word++) begin
        packet[3 + word]  = vector_word(refine_count, winner, 0, word);
        packet[11 + word] = vector_word(refine_count, winner, 1, word);
      end
      expected_packets.push_back(packet);
    end
  end

  // ==========================================================================
  // Result stream monitor
  // ==========================================================================

  int unsigned packets_done = 0;
  int unsigned beat = 0;
  logic        held_valid;
  logic        held_last;
  logic [63:0] held_data;
  bit          stalled = 1'b0;
  packet_t     received;
  int unsigned win_cycle = 0;
  int unsigned core_cycle = 0;
  int unsigned longest_packet = 0;
  bit          ready_dropped = 1'b0;

  // The packet time counts only packets that met no back-pressure.
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (u_dut.win_valid) begin
      win_cycle     <= core_cycle;
      ready_dropped <= 1'b0;
    end else if (!res_ready) begin
      ready_dropped <= 1'b1;
    end
  end

  always @(posedge clk_core) if (bench_ready) begin

    if (stalled) begin
      check(res_valid === held_valid && res_last === held_last && res_data === held_data,
            "result beat held while res_ready is low");
    end
    stalled    <= res_valid && !res_ready;
    held_valid <= res_valid;
    held_last  <= res_last;
    held_data  <= res_data;

    if (res_valid && res_ready) begin
      check(beat < 19, "packet no longer than 19 beats");
      check(res_last == (beat == 18), $sformatf("res_last on beat %0d", beat));
      if (beat < 19) begin
        received[beat] = res_data;
      end
      if (res_last) begin
        if (expected_packets.size() == 0) begin
          check(1'b0, "packet without a refinement");
        end else begin
          packet_t expected;
          expected = expected_packets.pop_front();
          for (int index = 0; index < 19; index++) begin
            check(received[index] === expected[index],
                  $sformatf("packet %0d beat %0d: 0x%016x, expected 0x%016x", packets_done, index,
                            received[index], expected[index]));
          end
        end
        if (!ready_dropped && core_cycle - win_cycle > longest_packet) begin
          longest_packet <= core_cycle - win_cycle;
        end
        packets_done <= packets_done + 1;
        beat         <= 0;
      end else begin
        beat <= beat + 1;
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_reset(input int kind, input int length_ps);
    case (kind)
      0: rst_core_n = 1'b0;
      1: rst_sample_n = 1'b0;
      default: rst_reg_n = 1'b0;
    endcase
    #(length_ps);
    case (kind)
      0: rst_core_n = 1'b1;
      1: rst_sample_n = 1'b1;
      default: rst_reg_n = 1'b1;
    endcase
  endtask

  function automatic string reset_name(input int kind);
    return (kind == 0) ? "rst_core_n" : (kind == 1) ? "rst_sample_n" : "rst_reg_n";
  endfunction

  function automatic int reset_length(input int kind);
    return (kind == 0) ? CORE_RESET_PS : (kind == 1) ? SAMPLE_RESET_PS : REG_RESET_PS;
  endfunction

  // ==========================================================================
  // Register handshake under resets
  // ==========================================================================

  // A write of SWEEPS is in flight when one reset arrives, at every register
  // cycle of the transfer and a little beyond. A request that the reset
  // drops is still held, so it must be taken again and acknowledged once.
  task automatic test_handshake_resets();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        logic [31:0] rdata;
        logic [31:0] value;
        int unsigned acks_before;
        time         fall_time;
        time         ack_time;
        int cycles;
        bit ok;

        reg_write(ADDR_SCALE, 32'd1);
        reg_write(ADDR_SWEEPS, 32'd1);
        value       = 32'(2 + (offset % 3));
        acks_before = ack_count;

        @(negedge clk_reg);
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = ADDR_SWEEPS;
        reg_wdata = value;
        fork
          begin
            wait_reg(offset);
            #(offset * 97);
            fall_time = $time;
            pulse_reset(kind, reset_length(kind));
          end
        join_none
        cycles = 0;
        ok     = 1'b0;
        while (cycles < 400) begin
          @(posedge clk_reg);
          if (reg_ack) begin
            ok = 1'b1;
            break;
          end
          cycles++;
        end
        ack_time = $time;
        @(negedge clk_reg);
        reg_req = 1'b0;
        wait fork;
        wait_reg(8);
        check(ok, $sformatf("%s at offset %0d: held write acknowledged", reset_name(kind), offset));
        check(ack_count == acks_before + 1,
              $sformatf("%s at offset %0d: %0d acknowledges", reset_name(kind), offset,
                        ack_count - acks_before));

        // A write acknowledged before the reset reached the core half is undone
        // by a core reset. Within the reset's entry delay either outcome holds.
        reg_read(ADDR_SWEEPS, rdata);
        if (kind != 0 || ack_time > fall_time + CORE_RESET_PS) begin
          check(rdata == value, $sformatf("%s at offset %0d: SWEEPS 0x%0x, expected 0x%0x",
                                          reset_name(kind), offset, rdata, value));
        end else if (ack_time < fall_time) begin
          check(rdata == 32'd4, $sformatf("%s at offset %0d: SWEEPS 0x%0x after a completed write",
                                          reset_name(kind), offset, rdata));
        end else begin
          check(rdata == value || rdata == 32'd4,
                $sformatf("%s at offset %0d: SWEEPS 0x%0x", reset_name(kind), offset, rdata));
        end
        reg_read(ADDR_SCALE, rdata);
        check(rdata == ((kind == 0) ? 32'd3 : 32'd1),
              $sformatf("%s at offset %0d: SCALE 0x%0x", reset_name(kind), offset, rdata));
      end
    end

    // A read in flight across a core reset returns the value after the reset,
    // unless it was acknowledged before the reset.
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] rdata;
      time fall_time;
      bit ok;
      reg_write(ADDR_SCALE, 32'd0);
      fork
        begin
          wait_reg(offset + 1);
          #(offset * 131);
          fall_time = $time;
          pulse_reset(0, CORE_RESET_PS);
        end
      join_none
      reg_access(1'b0, ADDR_SCALE, '0, rdata, ok);
      wait fork;
      wait_reg(8);
      if (last_ack_time > fall_time + CORE_RESET_PS) begin
        check(rdata == 32'd3, $sformatf("read across rst_core_n at offset %0d: 0x%0x", offset, rdata));
      end else if (last_ack_time < fall_time) begin
        check(rdata == 32'd0, $sformatf("read before rst_core_n at offset %0d: 0x%0x", offset, rdata));
      end else begin
        check(rdata == 32'd0 || rdata == 32'd3,
              $sformatf("read at rst_core_n at offset %0d: 0x%0x", offset, rdata));
      end
    end
  endtask

  // A request raised in each of the first cycles after a reset input rises
  // waits for the domain and then completes.
  task automatic test_first_access();
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 6; delay++) begin
        logic [31:0] rdata;
        bit ok;
        reg_write(ADDR_SNR, 32'd5);
        @(negedge clk_reg);
        case (kind)
          0: rst_core_n = 1'b0;
          1: rst_sample_n = 1'b0;
          default: rst_reg_n = 1'b0;
        endcase
        #(reset_length(kind));
        @(negedge clk_reg);
        case (kind)
          0: rst_core_n = 1'b1;
          1: rst_sample_n = 1'b1;
          default: rst_reg_n = 1'b1;
        endcase
        wait_reg(delay);
        reg_access(1'b0, ADDR_SNR, '0, rdata, ok);
        check(rdata == ((kind == 0) ? 32'(u_dut.u_regs.SNR_RESET) : 32'd5),
              $sformatf("first access %0d cycles after %s: SNR 0x%0x", delay, reset_name(kind), rdata));
        reg_access(1'b1, ADDR_HADDR, 32'(delay * 16 + kind), rdata, ok);
        expect_reg(ADDR_HADDR, 32'(delay * 16 + kind), "HADDR written right after a reset");
      end
    end
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic test_register_map();
    expect_reg(ADDR_ID, 32'hBF700004, "ID");
    reg_write(ADDR_ID, 32'h12345678);
    expect_reg(ADDR_ID, 32'hBF700004, "ID after a write");
    expect_reg(12'h024, 32'd0, "unmapped 0x024");
    expect_reg(12'hFFC, 32'd0, "unmapped 0xFFC");
    reg_write(12'h028, 32'hFFFFFFFF);
    expect_reg(12'h028, 32'd0, "unmapped 0x028 after a write");
    expect_reg(ADDR_SWEEPS, 32'd4, "SWEEPS reset value");
    expect_reg(ADDR_SCALE, 32'd3, "SCALE reset value");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS reset value");

    reg_write(ADDR_SWEEPS, 32'd2);
    expect_reg(ADDR_SWEEPS | 12'h003, 32'd2, "SWEEPS read with address bits 1:0 set");
    for (int index = 0; index < 5; index++) begin
      logic [31:0] bad [5] = '{32'd0, 32'd5, 32'd7, 32'h101, 32'h80000002};
      reg_write(ADDR_SWEEPS, bad[index]);
      expect_reg(ADDR_SWEEPS, 32'd2, $sformatf("SWEEPS after refused write 0x%0x", bad[index]));
    end
    expect_reg(ADDR_STATUS, 32'h400, "STATUS.CFG_ERROR after refused writes");
    reg_write(ADDR_STATUS, 32'h0FF);
    expect_reg(ADDR_STATUS, 32'h400, "STATUS after writing 0 to the sticky bits");
    reg_write(ADDR_STATUS, 32'h400);
    expect_reg(ADDR_STATUS, 32'h000, "STATUS after clearing CFG_ERROR");
    reg_write(ADDR_SWEEPS, 32'd1);
    expect_reg(ADDR_SWEEPS, 32'd1, "SWEEPS 1");
    reg_write(ADDR_SWEEPS, 32'd4);
    expect_reg(ADDR_SWEEPS, 32'd4, "SWEEPS 4");
    expect_reg(ADDR_STATUS, 32'h000, "STATUS after accepted writes");

    reg_write(ADDR_SCALE, 32'hFFFFFFFE);
    expect_reg(ADDR_SCALE, 32'd2, "SCALE keeps bits 1:0");
    reg_write(ADDR_SNR, 32'h0000001C);
    expect_reg(ADDR_SNR, 32'hC, "SNR keeps bits 3:0");
    reg_write(ADDR_HADDR, 32'hFFFFFFFF);
    expect_reg(ADDR_HADDR, 32'hFFF, "HADDR keeps bits 11:0");
    reg_write(ADDR_FIELDS, 32'd0);
    expect_reg(ADDR_FIELDS, 32'd0, "FIELDS");
  endtask

  // ==========================================================================
  // Acceptance rules
  // ==========================================================================

  task automatic test_acceptance();
    int unsigned fields_before;
    int unsigned base_packets;

    reg_write(ADDR_SCALE, 32'd3);
    reg_write(ADDR_FIELDS, 32'd0);
    reg_write(ADDR_REFUSED, 32'd0);
    reg_write(ADDR_ABORTS, 32'd0);
    reg_write(ADDR_STATUS, 32'hF00);
    fields_before = field_count;

    // Reports outside the rules
    send_report(1, 0);
    send_report(1, 257);
    send_report(1, 511);
    send_report(0, 4);
    wait_core(10);
    check(field_count == fields_before, "refused reports start no field");
    expect_reg(ADDR_REFUSED, 32'd4, "REFUSED after four bad reports");
    expect_reg(ADDR_FIELDS, 32'd0, "FIELDS after four bad reports");
    expect_reg(ADDR_STATUS, 32'h200, "STATUS.REFUSED");
    reg_write(ADDR_STATUS, 32'h200);

    // Smallest accepted report, and the delay limit floor((TAPS-1)/2) = 1
    matrix_gap = 400;
    draw_norms(1, 3);
    send_report(1, 1);
    wait_core(5);
    check(field_delay_seen == 1 && field_pairs_seen == 1, "field takes delay and pair count");
    expect_reg(ADDR_STATUS, 32'h001, "STATUS.FIELD_ACTIVE during the field");
    wait_field_done("one pair");
    matrix_gap = 40;
    wait_packets(packets_done + 1, "one pair");
    expect_reg(ADDR_FIELDS, 32'd1, "FIELDS after one field");

    // Report during a field aborts it and starts the next
    draw_norms(30, 10);
    send_report(3, 30);
    wait_core(300);
    send_report(2, 20);
    wait_core(5);
    check(field_pairs_seen == 20, "restart takes the new pair count");
    expect_reg(ADDR_ABORTS, 32'd1, "ABORTS after a restart");
    expect_reg(ADDR_FIELDS, 32'd3, "FIELDS after a restart");
    expect_reg(ADDR_STATUS, 32'h101, "STATUS.ABORTED and FIELD_ACTIVE");
    wait_field_done("restarted field");
    wait_packets(packets_done + 1, "restarted field");

    // An abort from the front end ends the field without a refinement
    reg_write(ADDR_STATUS, 32'hF00);
    draw_norms(40, 10);
    send_report(5, 40);
    wait_core(400);
    @(negedge clk_core);
    inject_abort = 1'b1;
    @(negedge clk_core);
    inject_abort = 1'b0;
    wait_core(3000);
    expect_reg(ADDR_ABORTS, 32'd2, "ABORTS after a front-end abort");
    expect_reg(ADDR_STATUS, 32'h100, "STATUS after a front-end abort");
    check(expected_candidates.size() == 0, "aborted field completes nothing");

    // Report while a completed field waits for its last candidate to load
    base_packets = packets_done;
    load_gap = 200;
    draw_norms(24, 6);
    send_report(1, 24);
    wait_field_done("field before a refused report");
    wait_core(20);
    send_report(1, 10);
    wait_core(5);
    expect_reg(ADDR_REFUSED, 32'd5, "REFUSED while a field waits for loading");
    expect_reg(ADDR_STATUS, 32'h302, "STATUS.REFUSED and REFINE_BUSY");
    wait_core(3400);
    draw_norms(10, 6);
    send_report(1, 10);
    wait_core(5);
    expect_reg(ADDR_FIELDS, 32'd6, "report accepted after the last candidate loaded");
    load_gap = 3;
    wait_field_done("field after loading");
    wait_packets(base_packets + 2, "two refinements");
  endtask

  // ==========================================================================
  // Pending packet
  // ==========================================================================

  task automatic test_pending_packet();
    int unsigned writes_before;
    int unsigned refines_before;
    int unsigned base_packets;

    reg_write(ADDR_REFUSED, 32'd0);
    reg_write(ADDR_STATUS, 32'hF00);
    base_packets   = packets_done;
    res_ready      = 1'b0;
    refines_before = refine_count;

    draw_norms(18, 5);
    send_report(2, 18);
    wait_field_done("first held field");
    wait_refinements(refines_before + 1, "first held field");
    wait_core(2000);
    check(res_valid, "first packet waits on res_ready");
    expect_reg(ADDR_STATUS, 32'h004, "STATUS.PACKET_PENDING");

    // The next refinement runs up to its first vector write
    draw_norms(12, 5);
    send_report(2, 12);
    wait_field_done("second held field");
    wait_refinements(refines_before + 2, "second held field");
    writes_before = vector_writes;
    wait_core(1500);
    check(vector_writes == writes_before, "no vector write while a packet is pending");
    check(write_violations == 0, "vector writes only while allowed");

    // A third field is accepted and then waits, so a fourth report is refused
    draw_norms(5, 5);
    send_report(2, 5);
    wait_field_done("third held field");
    send_report(2, 7);
    wait_core(5);
    expect_reg(ADDR_REFUSED, 32'd1, "report refused while the third field waits");
    expect_reg(ADDR_STATUS, 32'h206, "STATUS with a pending packet and a waiting field");

    // Random back-pressure while the three packets drain
    fork
      begin
        while (packets_done < base_packets + 3) begin
          @(negedge clk_core);
          res_ready = ($urandom_range(3, 0) != 0);
        end
      end
    join_none
    wait_packets(base_packets + 3, "held packets");
    wait fork;
    res_ready = 1'b1;
  endtask

  // ==========================================================================
  // Sorter and matrix store
  // ==========================================================================

  task automatic test_sorter();
    int unsigned sizes [7] = '{1, 2, 15, 16, 17, 100, 256};
    for (int index = 0; index < 7; index++) begin
      int unsigned start_packets;
      start_packets = packets_done;
      draw_norms(sizes[index], (index % 2 == 0) ? 4 : 2000);
      if (index == 5) begin
        for (int pair = 0; pair < 100; pair++) begin
          norm_of_pair[pair] = 7000;
        end
      end
      send_report(1 + index, sizes[index]);
      wait_field_done($sformatf("sorter field of %0d pairs", sizes[index]));
      wait_packets(start_packets + 1, $sformatf("sorter field of %0d pairs", sizes[index]));
    end
    check(load_errors == 0, $sformatf("matrix store reads: %0d errors", load_errors));

    // Register reads of the matrix store
    for (int index = 0; index < 40; index++) begin
      int unsigned pair;
      int unsigned entry;
      pair  = $urandom_range(255, 0);
      entry = $urandom_range(15, 0);
      reg_write(ADDR_HADDR, 32'(entry * 256 + pair));
      expect_reg(ADDR_HDATA, entry_value(field_of_pair[pair], pair, entry),
                 $sformatf("HDATA of pair %0d entry %0d", pair, entry));
    end
  endtask

  // Register reads of the matrix store while the SVD reads it every cycle
  task automatic test_hdata_contention();
    int unsigned start_packets;
    start_packets = packets_done;
    load_gap      = 0;
    load_repeat   = 64;
    draw_norms(64, 1000);
    send_report(1, 64);
    wait_field_done("contention field");
    for (int index = 0; index < 6; index++) begin
      int unsigned pair;
      pair = index * 9;
      reg_write(ADDR_HADDR, 32'(3 * 256 + pair));
      expect_reg(ADDR_HDATA, entry_value(field_of_pair[pair], pair, 3),
                 $sformatf("HDATA of pair %0d during candidate loads", pair));
    end
    wait_packets(start_packets + 1, "contention field");
    load_gap    = 3;
    load_repeat = 1;
  endtask

  // ==========================================================================
  // Resets of the core and sample domains
  // ==========================================================================

  task automatic test_domain_resets();
    int unsigned fields_before;
    int unsigned start_packets;

    // A sample reset aborts a field in collection
    reg_write(ADDR_ABORTS, 32'd0);
    reg_write(ADDR_STATUS, 32'hF00);
    draw_norms(30, 50);
    send_report(1, 30);
    wait_core(500);
    pulse_reset(1, SAMPLE_RESET_PS);
    wait_core(3000);
    expect_reg(ADDR_ABORTS, 32'd1, "ABORTS after rst_sample_n in a field");
    expect_reg(ADDR_STATUS, 32'h100, "STATUS after rst_sample_n in a field");

    // A sample reset leaves a refinement and its packet alone
    start_packets = packets_done;
    load_gap      = 100;
    draw_norms(20, 50);
    send_report(1, 20);
    wait_field_done("field before rst_sample_n");
    wait_core(300);
    pulse_reset(1, SAMPLE_RESET_PS);
    wait_packets(start_packets + 1, "refinement across rst_sample_n");
    load_gap = 3;
    expect_reg(ADDR_ABORTS, 32'd1, "ABORTS unchanged by rst_sample_n outside a field");

    // Reports while the core domain is in reset are ignored
    fields_before = field_count;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(4);
    for (int index = 0; index < 12; index++) begin
      send_report(1, 3);
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core(2);
    // The report sampled at the third edge after the rise is still in reset.
    @(negedge clk_core);
    sync_valid = 1'b1;
    sync_pairs = 9'd3;
    sync_delay = 16'd1;
    @(negedge clk_core);
    sync_valid = 1'b0;
    wait_core(20);
    check(field_count == fields_before, "reports during a core reset start no field");
    expect_reg(ADDR_FIELDS, 32'd0, "FIELDS after reports during a core reset");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after reports during a core reset");

    // The report sampled at the fourth edge is the first one taken
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(8);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core(3);
    draw_norms(3, 5);
    @(negedge clk_core);
    sync_valid = 1'b1;
    sync_pairs = 9'd3;
    sync_delay = 16'd1;
    @(negedge clk_core);
    sync_valid = 1'b0;
    wait_core(5);
    check(field_count == fields_before + 1, "report in the first cycle after a core reset starts a field");
    start_packets = packets_done;
    wait_field_done("field right after a core reset");
    wait_packets(start_packets + 1, "field right after a core reset");
    expect_reg(ADDR_FIELDS, 32'd1, "FIELDS after the first report");
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  task automatic test_counters();
    reg_write(ADDR_OVERFLOWS, 32'd0);
    reg_write(ADDR_STATUS, 32'hF00);
    for (int chain = 0; chain < 4; chain++) begin
      repeat (chain + 1) begin
        @(negedge clk_core);
        inject_overflow[chain] = 1'b1;
        @(negedge clk_core);
        inject_overflow[chain] = 1'b0;
      end
    end
    wait_core(5);
    expect_reg(ADDR_OVERFLOWS, 32'h04030201, "OVERFLOWS by chain");
    expect_reg(ADDR_STATUS, 32'h800, "STATUS.OVERFLOW");
    reg_write(ADDR_OVERFLOWS, 32'd1);
    expect_reg(ADDR_OVERFLOWS, 32'd0, "OVERFLOWS cleared by a write");

    // An overflow aborts a field
    reg_write(ADDR_ABORTS, 32'd0);
    draw_norms(10, 5);
    send_report(1, 10);
    wait_core(100);
    @(negedge clk_core);
    inject_overflow = 4'b0100;
    @(negedge clk_core);
    inject_overflow = 4'b0000;
    wait_core(20);
    expect_reg(ADDR_ABORTS, 32'd1, "ABORTS after an overflow");

    // Saturation of a 16-bit counter
    reg_write(ADDR_REFUSED, 32'd0);
    @(negedge clk_core);
    sync_valid = 1'b1;
    sync_pairs = 9'd0;
    repeat (65540) @(negedge clk_core);
    sync_valid = 1'b0;
    wait_core(5);
    expect_reg(ADDR_REFUSED, 32'h0000FFFF, "REFUSED saturates");
    reg_write(ADDR_REFUSED, 32'd0);
    expect_reg(ADDR_REFUSED, 32'd0, "REFUSED cleared");

    // Saturation of an 8-bit counter
    reg_write(ADDR_OVERFLOWS, 32'd0);
    @(negedge clk_core);
    inject_overflow = 4'b0010;
    repeat (300) @(negedge clk_core);
    inject_overflow = 4'b0000;
    wait_core(5);
    expect_reg(ADDR_OVERFLOWS, 32'h0000FF00, "OVERFLOWS of chain 1 saturates");
  endtask

  // ==========================================================================
  // Scale copy
  // ==========================================================================

  task automatic test_scale_copy();
    int unsigned first_field;
    int unsigned start_packets;
    reg_write(ADDR_SCALE, 32'd2);
    start_packets = packets_done;
    draw_norms(30, 5);
    send_report(1, 30);
    wait_core(200);
    first_field = field_count;
    reg_write(ADDR_SCALE, 32'd1);
    wait_field_done("scale field");
    check(scale_of_field[first_field % 1024] == 2, "SCALE written during a field applies to the next");
    wait_packets(start_packets + 1, "scale field");
    draw_norms(3, 5);
    send_report(1, 3);
    wait_field_done("field after the scale write");
    check(scale_of_field[field_count % 1024] == 1, "next field takes the new SCALE");
    reg_write(ADDR_SWEEPS, 32'd3);
    reg_write(ADDR_SNR, 32'd6);
    wait_packets(start_packets + 2, "field after the scale write");
    draw_norms(2, 5);
    send_report(1, 2);
    wait_field_done("sweeps field");
    wait_refinements(refinements_seen + 1, "sweeps field");
    wait_core(2);
    check(copied_sweeps == 3 && copied_snr == 6, "SWEEPS and SNR reach the refinement");
    wait_packets(start_packets + 3, "sweeps field");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // All three resets together at their minimum length, from the random
    // start state that the simulator gives every flop. The design's own
    // assertions hold only once its resets have passed the synchronizers.
    $assertoff(0, tb_ctrl.u_dut);
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    rst_reg_n    = 1'b0;
    #(SAMPLE_RESET_PS);
    rst_sample_n = 1'b1;
    #(CORE_RESET_PS - SAMPLE_RESET_PS);
    rst_core_n   = 1'b1;
    rst_reg_n    = 1'b1;
    $asserton(0, tb_ctrl.u_dut);
    wait_reg(1);
    load_errors      = 0;
    write_violations = 0;
    bench_ready      = 1'b1;

    test_register_map();
    $display("register map done, %0d errors", errors);
    test_handshake_resets();
    $display("handshake resets done, %0d errors", errors);
    test_first_access();
    $display("first access after resets done, %0d errors", errors);
    if (register_only) begin
      if (errors != 0) begin
        $fatal(1, "tb_ctrl: %0d errors", errors);
      end
      $display("tb_ctrl: PASS with a core clock half period of %0d ps", core_half);
      $finish;
    end
    test_acceptance();
    $display("acceptance done, %0d errors", errors);
    test_pending_packet();
    $display("pending packet done, %0d errors", errors);
    test_sorter();
    $display("sorter done, %0d errors", errors);
    test_hdata_contention();
    $display("matrix store contention done, %0d errors", errors);
    test_scale_copy();
    $display("scale copy done, %0d errors", errors);
    test_domain_resets();
    $display("domain resets done, %0d errors", errors);
    test_counters();
    $display("counters done, %0d errors", errors);

    check(candidate_checks >= 15, $sformatf("%0d candidate lists checked", candidate_checks));
    check(expected_packets.size() == 0, "every refinement gave its packet");
    check(longest_packet <= 40, $sformatf("packet took %0d cycles from the winner", longest_packet));
    $display("packets %0d, candidate lists %0d, longest packet %0d cycles",
             packets_done, candidate_checks, longest_packet);
    if (errors != 0) begin
      $fatal(1, "tb_ctrl: %0d errors", errors);
    end
    $display("tb_ctrl: PASS");
    $finish;
  end

  initial begin
    #(400_000_000);
    $fatal(1, "tb_ctrl: time-out");
  end

endmodule
