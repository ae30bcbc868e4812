diff -ruN a/tb/macros/fakeram7_256x256.sv b/tb/macros/fakeram7_256x256.sv
--- a/tb/macros/fakeram7_256x256.sv
+++ b/tb/macros/fakeram7_256x256.sv
@@ -0,0 +1,30 @@
+// ===========================================================================
+// fakeram7_256x256.sv : simulation model of the 256x256 SRAM macro
+// ===========================================================================
+
+module fakeram7_256x256 (
+  output logic [255:0] rd_out,
+  input  logic [7:0]   addr_in,
+  input  logic         we_in,
+  input  logic [255:0] wd_in,
+  input  logic         clk,
+  input  logic         ce_in
+);
+
+  logic [255:0] mem [0:255];
+
+  // The timing view gives neither the output on a write nor with ce_in low.
+  // A write replaces the whole word and also reads the old one, and the
+  // output holds while ce_in is low, as in the 256x64 and 128x64 models.
+  // The wrapper gates the clock with ce_in, so an edge with ce_in low comes
+  // only with scan_en high.
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        mem[addr_in] <= wd_in;
+      end
+      rd_out <= mem[addr_in];
+    end
+  end
+
+endmodule
diff -ruN a/tb/store_lockstep_tb.sv b/tb/store_lockstep_tb.sv
--- a/tb/store_lockstep_tb.sv
+++ b/tb/store_lockstep_tb.sv
@@ -0,0 +1,530 @@
+// ===========================================================================
+// store_lockstep_tb.sv : two-macro matrix store against the eight-bank one
+// ===========================================================================
+
+`timescale 1ns / 1ps
+
+module store_lockstep_tb;
+
+  localparam int MAX_ERRORS = 10;
+
+  // ==========================================================================
+  // Stores
+  // ==========================================================================
+
+  logic         clk        = 1'b0;
+  logic         rst        = 1'b1;
+  logic         wr_en      = 1'b0;
+  logic [7:0]   wr_pair    = '0;
+  logic [511:0] wr_data    = '0;
+  logic         rd_en      = 1'b0;
+  logic [7:0]   rd_pair    = '0;
+  logic         host_req   = 1'b0;
+  logic [7:0]   host_pair  = '0;
+  logic [3:0]   host_entry = '0;
+  logic         scan_en    = 1'b0;
+
+  logic [511:0] eight_rd_data;
+  logic         eight_host_ack;
+  logic [31:0]  eight_host_data;
+  logic [511:0] two_rd_data;
+  logic         two_host_ack;
+  logic [31:0]  two_host_data;
+
+  always #5 clk = ~clk;
+
+  // The block's store, renamed by the runner
+  bft_hstore_eight u_eight (
+    .clk        (clk),
+    .rst        (rst),
+    .wr_en      (wr_en),
+    .wr_pair    (wr_pair),
+    .wr_data    (wr_data),
+    .rd_en      (rd_en),
+    .rd_pair    (rd_pair),
+    .rd_data    (eight_rd_data),
+    .host_req   (host_req),
+    .host_pair  (host_pair),
+    .host_entry (host_entry),
+    .host_ack   (eight_host_ack),
+    .host_data  (eight_host_data),
+    .scan_en    (scan_en)
+  );
+
+  bft_hstore u_two (
+    .clk        (clk),
+    .rst        (rst),
+    .wr_en      (wr_en),
+    .wr_pair    (wr_pair),
+    .wr_data    (wr_data),
+    .rd_en      (rd_en),
+    .rd_pair    (rd_pair),
+    .rd_data    (two_rd_data),
+    .host_req   (host_req),
+    .host_pair  (host_pair),
+    .host_entry (host_entry),
+    .host_ack   (two_host_ack),
+    .host_data  (two_host_data),
+    .scan_en    (scan_en)
+  );
+
+  // ==========================================================================
+  // Gated macro clock edges
+  // ==========================================================================
+
+  // A macro of the two-macro store must see an edge exactly when one of its
+  // four banks does in the eight-bank store.
+  int unsigned bank_edges  [8];
+  int unsigned macro_edges [2];
+
+  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_edges
+    initial bank_edges[bank] = 0;
+
+    always @(posedge u_eight.g_bank[bank].u_ram.gclk) begin
+      bank_edges[bank]++;
+    end
+  end
+
+  for (genvar half = 0; half < 2; half++) begin : g_macro_edges
+    initial macro_edges[half] = 0;
+
+    always @(posedge u_two.g_macro[half].u_ram.gclk) begin
+      macro_edges[half]++;
+    end
+  end
+
+  // ==========================================================================
+  // Random numbers
+  // ==========================================================================
+
+  // xorshift64*, so that a seed gives the same traffic in every simulator
+  logic [63:0] random_state;
+
+  function automatic logic [31:0] draw();
+    logic [63:0] product;
+    random_state ^= random_state >> 12;
+    random_state ^= random_state << 25;
+    random_state ^= random_state >> 27;
+    product = random_state * 64'h2545_F491_4F6C_DD1D;
+    return product[63:32];
+  endfunction
+
+  function automatic int below(int limit);
+    return int'(draw() % 32'(limit));
+  endfunction
+
+  // ==========================================================================
+  // Handshake model and bank mask
+  // ==========================================================================
+
+  // The grant is modelled only to know which banks a register read
+  // refreshes. The eight-bank store enables the bank of the entry, the
+  // two-macro store the whole macro, so the three other banks of that macro
+  // show the read row until the next write or SVD read refreshes every bank.
+  logic       model_wait = 1'b0;
+  logic       model_ack  = 1'b0;
+  logic       grant;
+  logic [7:0] stale      = '0;
+  logic       full_row   = 1'b0;
+  logic [2:0] selected   = '0;
+
+  // ==========================================================================
+  // Statistics
+  // ==========================================================================
+
+  int cycle;
+  int errors          = 0;
+  int compared_cycles = 0;
+  int ack_checks      = 0;
+  int data_checks     = 0;
+  int acks_seen       = 0;
+  int row_checks      = 0;
+  int bank_checks     = 0;
+  int selected_checks = 0;
+  int masked_cycles   = 0;
+  int model_checks    = 0;
+  int edge_checks     = 0;
+  int edges_seen      = 0;
+  int unsigned edge_mark_bank  [8];
+  int unsigned edge_mark_macro [2];
+  int writes          = 0;
+  int svd_reads       = 0;
+  int host_reads      = 0;
+  int blocked_cycles  = 0;
+  int grant_after_access  = 0;
+  int access_after_grant  = 0;
+  int access_during_wait  = 0;
+  int resets          = 0;
+  int reset_cut_reads = 0;
+  int first_writes    = 0;
+  int first_reads     = 0;
+  int first_requests  = 0;
+  int entry_reads     [16];
+  logic previous_access = 1'b0;
+  logic previous_grant  = 1'b0;
+
+  function automatic void shortfall(string message);
+    errors++;
+    $display("store_lockstep: FAIL %s", message);
+  endfunction
+
+  function automatic void at_least(string name, int count, int minimum);
+    if (count < minimum) begin
+      shortfall($sformatf("%0d %s, fewer than %0d", count, name, minimum));
+    end
+  endfunction
+
+  function automatic void fail(string message);
+    errors++;
+    $display("LOCKSTEP MISMATCH cycle %0d: %s", cycle, message);
+    if (errors >= MAX_ERRORS) begin
+      $display("store_lockstep: FAIL stopped after %0d mismatches", errors);
+      $fatal(1, "store lockstep failed");
+    end
+  endfunction
+
+  // ==========================================================================
+  // Comparison
+  // ==========================================================================
+
+  // Gated edges since the last comparison
+  task automatic compare_edges();
+    for (int half = 0; half < 2; half++) begin
+      logic bank_clocked;
+      logic macro_clocked;
+      bank_clocked = 1'b0;
+      for (int bank = 4 * half; bank < 4 * half + 4; bank++) begin
+        if (bank_edges[bank] - edge_mark_bank[bank] > 1) begin
+          fail($sformatf("bank %0d clocked %0d times in a cycle", bank, bank_edges[bank] - edge_mark_bank[bank]));
+        end
+        bank_clocked |= bank_edges[bank] != edge_mark_bank[bank];
+      end
+      if (macro_edges[half] - edge_mark_macro[half] > 1) begin
+        fail($sformatf("macro %0d clocked %0d times in a cycle", half, macro_edges[half] - edge_mark_macro[half]));
+      end
+      macro_clocked = macro_edges[half] != edge_mark_macro[half];
+      edge_checks++;
+      edges_seen += int'(macro_clocked);
+      if (macro_clocked !== bank_clocked) begin
+        fail($sformatf("macro %0d clock edge %b, its banks in the eight-bank store %b", half, macro_clocked,
+                       bank_clocked));
+      end
+    end
+    edge_mark_bank  = bank_edges;
+    edge_mark_macro = macro_edges;
+  endtask
+
+  // An X in one store only is a difference, an X in both is not.
+  task automatic compare_outputs();
+    compared_cycles++;
+
+    ack_checks++;
+    if (two_host_ack !== eight_host_ack) begin
+      fail($sformatf("host_ack two %b, eight %b", two_host_ack, eight_host_ack));
+    end
+    data_checks++;
+    if (two_host_data !== eight_host_data) begin
+      fail($sformatf("host_data two 0x%08h, eight 0x%08h (pair %0d entry %0d)", two_host_data,
+                     eight_host_data, host_pair, host_entry));
+    end
+    if (eight_host_ack === 1'b1) begin
+      acks_seen++;
+    end
+
+    if (!rst) begin
+      model_checks++;
+      if (eight_host_ack !== model_ack) begin
+        fail($sformatf("host_ack %b, handshake model %b", eight_host_ack, model_ack));
+      end
+    end
+
+    // Whole row after a write or SVD read, unmasked banks otherwise
+    if (full_row) begin
+      row_checks++;
+      if (two_rd_data !== eight_rd_data) begin
+        for (int bank = 0; bank < 8; bank++) begin
+          if (two_rd_data[64*bank +: 64] !== eight_rd_data[64*bank +: 64]) begin
+            fail($sformatf("rd_data bank %0d two 0x%016h, eight 0x%016h", bank,
+                           two_rd_data[64*bank +: 64], eight_rd_data[64*bank +: 64]));
+          end
+        end
+      end
+    end else begin
+      if (stale != '0) begin
+        masked_cycles++;
+      end
+      for (int bank = 0; bank < 8; bank++) begin
+        if (!stale[bank]) begin
+          bank_checks++;
+          if (stale != '0 && bank == int'(selected)) begin
+            selected_checks++;
+          end
+          if (two_rd_data[64*bank +: 64] !== eight_rd_data[64*bank +: 64]) begin
+            fail($sformatf("rd_data bank %0d two 0x%016h, eight 0x%016h (idle cycle)", bank,
+                           two_rd_data[64*bank +: 64], eight_rd_data[64*bank +: 64]));
+          end
+        end
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+
+  int         mode;
+  int         mode_left   = 0;
+  int         write_share = 0;
+  int         read_share  = 0;
+  int         fill_pair   = 0;
+  int         gap         = 0;
+  int         reset_left  = 0;
+  int         reset_gap   = 200;
+  logic       first_cycle = 1'b0;
+  logic [7:0] last_write  = '0;
+
+  function automatic logic [7:0] pick_pair();
+    int choice;
+    choice = below(8);
+    if (choice < 2) begin
+      return last_write;
+    end else if (choice == 2) begin
+      return host_pair;
+    end
+    return 8'(draw());
+  endfunction
+
+  task automatic drive_inputs();
+    int choice;
+
+    // Reset of a random length, in the middle of the traffic
+    first_cycle = 1'b0;
+    if (reset_left > 0) begin
+      reset_left--;
+      if (reset_left == 0) begin
+        rst         = 1'b0;
+        first_cycle = 1'b1;
+      end
+    end else if (fill_pair >= 256) begin
+      if (reset_gap > 0) begin
+        reset_gap--;
+      end else begin
+        rst        = 1'b1;
+        reset_left = 1 + below(4);
+        reset_gap  = 50 + below(400);
+        resets++;
+        if (model_wait || host_req) begin
+          reset_cut_reads++;
+        end
+      end
+    end
+
+    // Register read requester. The pair and entry hold from the request to
+    // the acknowledge, as the register block holds them. After an
+    // acknowledge the request usually falls, and sometimes stays for a
+    // second read of the same entry.
+    if (host_req && eight_host_ack === 1'b1 && below(4) != 0) begin
+      host_req = 1'b0;
+      gap      = below(4) == 0 ? below(30) : below(3);
+    end else if (!host_req) begin
+      if (gap > 0) begin
+        gap--;
+      end else begin
+        host_req   = 1'b1;
+        host_pair  = below(4) == 0 ? last_write : 8'(draw());
+        host_entry = 4'(draw());
+      end
+    end
+
+    // Traffic mode: quiet, light, heavy or saturated
+    if (mode_left == 0) begin
+      mode      = below(4);
+      mode_left = mode == 3 ? 5 + below(60) : 20 + below(200);
+      case (mode)
+        0:       begin write_share = 0;  read_share = 0;  end
+        1:       begin write_share = 10; read_share = 10; end
+        2:       begin write_share = 35; read_share = 35; end
+        default: begin write_share = 50; read_share = 50; end
+      endcase
+    end
+    mode_left--;
+
+    // Data path, with junk on the ports of the idle side
+    wr_pair = 8'(draw());
+    rd_pair = 8'(draw());
+    for (int word = 0; word < 16; word++) begin
+      wr_data[32*word +: 32] = draw();
+    end
+    wr_en  = 1'b0;
+    rd_en  = 1'b0;
+    choice = below(100);
+    if (fill_pair < 256) begin
+      wr_en   = 1'b1;
+      wr_pair = 8'(fill_pair);
+      fill_pair++;
+    end else if (first_cycle) begin
+      // First cycle after a reset: a write, an SVD read or a register read
+      case (below(3))
+        0: begin wr_en = 1'b1; wr_pair = pick_pair(); first_writes++; end
+        1: begin rd_en = 1'b1; rd_pair = pick_pair(); first_reads++;  end
+        default: begin
+          if (!host_req) begin
+            host_req   = 1'b1;
+            host_pair  = 8'(draw());
+            host_entry = 4'(draw());
+          end
+          first_requests++;
+        end
+      endcase
+    end else if (choice < write_share) begin
+      wr_en   = 1'b1;
+      wr_pair = pick_pair();
+    end else if (choice < write_share + read_share) begin
+      rd_en   = 1'b1;
+      rd_pair = pick_pair();
+    end
+
+  endtask
+
+  // ==========================================================================
+  // Model step
+  // ==========================================================================
+
+  task automatic step_model();
+    logic access;
+
+    access = wr_en || rd_en;
+    grant  = host_req && !model_wait && !model_ack && !access;
+
+    // Traffic statistics
+    writes    += int'(wr_en);
+    svd_reads += int'(rd_en);
+    if (host_req && !model_wait && !model_ack && access) begin
+      blocked_cycles++;
+    end
+    if (model_wait && access) begin
+      access_during_wait++;
+    end
+    if (grant) begin
+      host_reads++;
+      entry_reads[host_entry]++;
+      grant_after_access += int'(previous_access);
+    end
+    access_after_grant += int'(access && previous_grant);
+    previous_access = access;
+    previous_grant  = grant;
+
+    // Banks that may differ after the next edge
+    full_row = access;
+    if (access) begin
+      stale = '0;
+    end else if (grant) begin
+      for (int bank = 0; bank < 8; bank++) begin
+        if (bank / 4 == int'(host_entry[3])) begin
+          stale[bank] = 1'b1;
+        end
+      end
+      stale[host_entry[3:1]] = 1'b0;
+      selected               = host_entry[3:1];
+    end
+
+    if (rst) begin
+      model_wait = 1'b0;
+      model_ack  = 1'b0;
+    end else begin
+      model_ack  = model_wait;
+      model_wait = grant;
+    end
+  endtask
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin
+    int seed;
+    int cycles;
+    int minimum;
+
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    if (!$value$plusargs("cycles=%d", cycles)) begin
+      cycles = 20000;
+    end
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
+    for (int entry = 0; entry < 16; entry++) begin
+      entry_reads[entry] = 0;
+    end
+
+    // Start in reset, then fill every pair before the random traffic
+    repeat (3) @(negedge clk);
+    rst = 1'b0;
+
+    // Inputs change on the falling edge, where the outputs are compared
+    edge_mark_bank  = bank_edges;
+    edge_mark_macro = macro_edges;
+    for (cycle = 0; cycle < cycles; cycle++) begin
+      compare_outputs();
+      if (cycle > 0) begin
+        compare_edges();
+      end
+      drive_inputs();
+      step_model();
+      @(negedge clk);
+    end
+    compare_outputs();
+    compare_edges();
+
+    // Summary
+    $display("store_lockstep: seed %0d, %0d cycles, %0d writes, %0d SVD reads, %0d register reads",
+             seed, cycles, writes, svd_reads, host_reads);
+    $display("store_lockstep: register reads blocked by an access %0d cycles, granted right after an access %0d, followed by an access %0d, access while waiting %0d",
+             blocked_cycles, grant_after_access, access_after_grant, access_during_wait);
+    $display("store_lockstep: %0d resets (%0d with a register read pending), first cycle after reset: %0d writes, %0d SVD reads, %0d register requests",
+             resets, reset_cut_reads, first_writes, first_reads, first_requests);
+    $display("store_lockstep: checks host_ack %0d, host_data %0d (%0d acknowledges), rd_data whole row %0d, rd_data bank %0d (%0d in %0d masked cycles on the selected bank), handshake model %0d",
+             ack_checks, data_checks, acks_seen, row_checks, bank_checks, selected_checks, masked_cycles,
+             model_checks);
+    $display("store_lockstep: macro clock checks %0d, %0d of them with an edge", edge_checks, edges_seen);
+
+    // Every case that the comparison relies on must have been reached
+    minimum = cycles / 200;
+    if (compared_cycles != cycles + 1 || ack_checks != cycles + 1 || data_checks != cycles + 1) begin
+      shortfall($sformatf("compared %0d cycles of %0d", compared_cycles, cycles + 1));
+    end
+    at_least("handshake model checks", model_checks, cycles * 9 / 10);
+    at_least("macro clock checks", edge_checks, 2 * cycles);
+    at_least("macro clock edges", edges_seen, cycles / 4);
+    at_least("rd_data whole-row checks", row_checks, cycles / 4);
+    at_least("rd_data bank checks", bank_checks, cycles);
+    at_least("masked cycles", masked_cycles, cycles / 4);
+    at_least("selected bank checks", selected_checks, cycles / 4);
+    at_least("acknowledges", acks_seen, cycles / 20);
+    at_least("writes", writes, cycles / 10);
+    at_least("SVD reads", svd_reads, cycles / 10);
+    at_least("register reads", host_reads, cycles / 20);
+    at_least("blocked request cycles", blocked_cycles, minimum);
+    at_least("grants right after an access", grant_after_access, minimum);
+    at_least("accesses right after a grant", access_after_grant, minimum);
+    at_least("accesses while a read waits", access_during_wait, minimum);
+    at_least("resets", resets, cycles / 500);
+    at_least("resets with a read pending", reset_cut_reads, cycles / 1000);
+    at_least("writes in the first cycle after reset", first_writes, 3);
+    at_least("SVD reads in the first cycle after reset", first_reads, 3);
+    at_least("requests in the first cycle after reset", first_requests, 3);
+    for (int entry = 0; entry < 16; entry++) begin
+      if (entry_reads[entry] < host_reads / 32) begin
+        shortfall($sformatf("entry %0d had only %0d register reads", entry, entry_reads[entry]));
+      end
+    end
+
+    if (errors == 0) begin
+      $display("store_lockstep: PASS seed %0d, %0d cycles compared", seed, compared_cycles);
+      $finish;
+    end
+    $display("store_lockstep: FAIL %0d errors", errors);
+    $fatal(1, "store lockstep failed");
+  end
+
+endmodule
