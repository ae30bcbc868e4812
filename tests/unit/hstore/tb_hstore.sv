// ===========================================================================
// tb_hstore.sv : matrix store bench, random traffic against a model
// ===========================================================================

module tb_hstore;

  localparam int MAX_ERRORS = 10;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst        = 1'b1;
  logic         wr_en      = 1'b0;
  logic [7:0]   wr_pair    = '0;
  logic [511:0] wr_data    = '0;
  logic         rd_en      = 1'b0;
  logic [7:0]   rd_pair    = '0;
  logic [511:0] rd_data;
  logic         host_req   = 1'b0;
  logic [7:0]   host_pair  = '0;
  logic [3:0]   host_entry = '0;
  logic         host_ack;
  logic [31:0]  host_data;
  logic         scan_en    = 1'b0;

  always #5 clk = ~clk;

  bft_hstore dut (.*);

  // ==========================================================================
  // Gated macro clock edges
  // ==========================================================================

  int unsigned bank_edges [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_edges
    initial bank_edges[bank] = 0;

    always @(posedge dut.g_bank[bank].u_ram.gclk) begin
      bank_edges[bank]++;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, so that a seed gives the same traffic in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] draw();
    logic [63:0] product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 32'(limit));
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  logic [511:0] memory  [256];
  logic         written [256];

  // Expected macro outputs. A bank is checked only after a read of a
  // written pair, because the word a macro returns during a write is not
  // part of its interface.
  logic [63:0]  bank_word [8];
  logic [7:0]   bank_known = '0;

  // Register read in flight
  logic         model_wait = 1'b0;
  logic         model_ack  = 1'b0;
  logic [31:0]  wait_data, ack_data;
  logic         wait_known, ack_known;
  logic [7:0]   wait_pair, ack_pair;
  logic [3:0]   wait_entry, ack_entry;

  // Banks enabled in the previous cycle
  logic [7:0]   enabled = '0;

  // ==========================================================================
  // Statistics
  // ==========================================================================

  int          cycle;
  int          errors        = 0;
  int          writes        = 0;
  int          svd_reads     = 0;
  int          host_reads    = 0;
  int          held_reads    = 0;
  int          held_cycles   = 0;
  int          longest_hold  = 0;
  int          data_checks   = 0;
  int          host_checks   = 0;
  int          bank_reads    [8];
  int unsigned expected_edges [8];
  int unsigned last_edges    [8];
  int unsigned start_edges   [8];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL tb_hstore: stopped after %0d errors", errors);
      $fatal(1, "tb_hstore failed");
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic check_outputs();

    // Register read handshake
    if (host_ack === 1'b1 && host_req !== 1'b1) begin
      fail("host_ack without host_req");
    end else if (host_ack !== model_ack) begin
      fail($sformatf("host_ack %b, expected %b", host_ack, model_ack));
    end
    if (model_ack && ack_known) begin
      host_checks++;
      if (host_data !== ack_data) begin
        fail($sformatf("host_data 0x%08h, expected 0x%08h (pair %0d entry %0d)",
                       host_data, ack_data, ack_pair, ack_entry));
      end
    end

    // Read data of every bank
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_known[bank]) begin
        data_checks++;
        if (rd_data[64*bank +: 64] !== bank_word[bank]) begin
          fail($sformatf("rd_data bank %0d 0x%016h, expected 0x%016h",
                         bank, rd_data[64*bank +: 64], bank_word[bank]));
        end
      end
    end

    // One gated edge for each enabled bank, none for the others
    for (int bank = 0; bank < 8; bank++) begin
      int unsigned edges;
      edges = bank_edges[bank] - last_edges[bank];
      last_edges[bank] = bank_edges[bank];
      expected_edges[bank] += 32'(enabled[bank]);
      if (edges != 32'(enabled[bank])) begin
        fail($sformatf("bank %0d macro clock: %0d edges, expected %0d",
                       bank, edges, enabled[bank]));
      end
    end

  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int         mode;
  int         mode_left   = 0;
  int         write_share = 0;
  int         read_share  = 0;
  int         fill_pair   = 0;
  int         gap         = 0;
  int         hold        = 0;
  logic       ack_seen    = 1'b0;
  logic [7:0] last_write  = '0;

  function automatic logic [7:0] pick_pair();
    int choice;
    choice = below(8);
    if (choice < 2) begin
      return last_write;
    end else if (choice == 2) begin
      return host_pair;
    end
    return 8'(draw());
  endfunction

  task automatic drive_inputs();
    int choice;

    // Register read requester, which holds the request through the
    // cycle of host_ack and drops it in the next
    if (ack_seen) begin
      host_req = 1'b0;
      ack_seen = 1'b0;
      gap      = below(4) == 0 ? below(40) : below(4);
    end else if (!host_req) begin
      if (gap > 0) begin
        gap--;
      end else begin
        host_req   = 1'b1;
        host_pair  = below(4) == 0 ? last_write : 8'(draw());
        host_entry = 4'(draw());
        hold       = 0;
      end
    end
    if (host_ack === 1'b1 && host_req) begin
      ack_seen = 1'b1;
    end

    // Traffic mode: quiet, light, heavy or saturated
    if (mode_left == 0) begin
      mode      = below(4);
      mode_left = mode == 3 ? 5 + below(60) : 20 + below(200);
      case (mode)
        0:       begin write_share = 0;  read_share = 0;  end
        1:       begin write_share = 10; read_share = 10; end
        2:       begin write_share = 40; read_share = 45; end
        default: begin write_share = 50; read_share = 50; end
      endcase
    end
    mode_left--;

    // Data path, with junk on the ports of a disabled side
    wr_pair = 8'(draw());
    rd_pair = 8'(draw());
    for (int word = 0; word < 16; word++) begin
      wr_data[32*word +: 32] = draw();
    end
    wr_en = 1'b0;
    rd_en = 1'b0;
    choice = below(100);
    if (fill_pair < 256) begin
      wr_en   = 1'b1;
      wr_pair = 8'(fill_pair);
      fill_pair++;
    end else if (choice < write_share) begin
      wr_en   = 1'b1;
      wr_pair = pick_pair();
    end else if (choice < write_share + read_share) begin
      rd_en   = 1'b1;
      rd_pair = pick_pair();
    end

  endtask

  // ==========================================================================
  // Model step
  // ==========================================================================

  // A register read is granted in a cycle with a request, no read in flight
  // and neither a write nor an SVD read. The macro returns the word in the
  // next cycle, and host_ack with host_data follows one cycle after that.
  task automatic step_model();
    logic grant;

    grant = host_req && !model_wait && !model_ack && !wr_en && !rd_en;
    for (int bank = 0; bank < 8; bank++) begin
      enabled[bank] = wr_en || rd_en || (grant && host_entry[3:1] == 3'(bank));
    end

    // Request statistics
    if (host_req && !model_wait && !model_ack) begin
      if (grant) begin
        host_reads++;
        bank_reads[host_entry[3:1]]++;
        if (hold > 0) begin
          held_reads++;
        end
        if (hold > longest_hold) begin
          longest_hold = hold;
        end
      end else begin
        hold++;
        held_cycles++;
      end
    end

    // Macro outputs
    if (wr_en) begin
      bank_known = '0;
    end else if (rd_en) begin
      svd_reads++;
      for (int bank = 0; bank < 8; bank++) begin
        bank_word[bank]  = memory[rd_pair][64*bank +: 64];
        bank_known[bank] = written[rd_pair];
      end
    end else if (grant) begin
      bank_word[host_entry[3:1]]  = memory[host_pair][64*host_entry[3:1] +: 64];
      bank_known[host_entry[3:1]] = written[host_pair];
    end

    // Contents
    if (wr_en) begin
      writes++;
      memory[wr_pair]  = wr_data;
      written[wr_pair] = 1'b1;
      last_write       = wr_pair;
    end

    // Register read pipeline
    model_ack  = model_wait;
    ack_data   = wait_data;
    ack_known  = wait_known;
    ack_pair   = wait_pair;
    ack_entry  = wait_entry;
    model_wait = grant;
    if (grant) begin
      wait_data  = memory[host_pair][32*host_entry +: 32];
      wait_known = written[host_pair];
      wait_pair  = host_pair;
      wait_entry = host_entry;
    end

  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    int cycles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int pair = 0; pair < 256; pair++) begin
      written[pair] = 1'b0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_reads[bank]     = 0;
      expected_edges[bank] = 0;
    end

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      start_edges[bank] = bank_edges[bank];
      last_edges[bank]  = bank_edges[bank];
    end

    // Inputs change on the falling edge, outputs are checked there too
    for (cycle = 0; cycle < cycles; cycle++) begin
      check_outputs();
      drive_inputs();
      step_model();
      @(negedge clk);
    end
    check_outputs();

    // Summary
    $display("tb_hstore: seed %0d, %0d cycles, %0d writes, %0d SVD reads", seed, cycles,
             writes, svd_reads);
    $display("tb_hstore: %0d register reads, %0d of them held, longest hold %0d cycles",
             host_reads, held_reads, longest_hold);
    $display("tb_hstore: %0d host_data checks, %0d bank word checks", host_checks, data_checks);
    $display("tb_hstore: bank  register reads  macro clock edges  expected");
    for (int bank = 0; bank < 8; bank++) begin
      $display("tb_hstore: %4d  %14d  %17d  %8d", bank, bank_reads[bank],
               last_edges[bank] - start_edges[bank], expected_edges[bank]);
    end

    // Traffic must have reached every case that the checks rely on
    if (host_reads < cycles / 100 || held_reads < cycles / 1000 || longest_hold < 20 ||
        svd_reads < cycles / 10 || writes < cycles / 10) begin
      fail("traffic too thin for the checks");
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_reads[bank] < host_reads / 16) begin
        fail($sformatf("bank %0d had only %0d register reads", bank, bank_reads[bank]));
      end
    end

    if (errors == 0) begin
      $display("PASS tb_hstore: %0d cycles, %0d register reads", cycles, host_reads);
      $finish;
    end
    $display("FAIL tb_hstore: %0d errors", errors);
    $fatal(1, "tb_hstore failed");
  end

endmodule
