// ============================================================================
// tb_svd.sv : unit bench of bft_svd and bft_cap against the model
// ============================================================================

module tb_svd;

  localparam int REFINEMENTS = 11;
  localparam int SLOTS       = 18;
  localparam int TIMEOUT     = 20000;

  // ==========================================================================
  // Clock, reset, files
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [511:0] stimulus [REFINEMENTS*SLOTS];
  logic [127:0] expected_sigma [REFINEMENTS*16];
  logic [511:0] expected_u [REFINEMENTS*16];
  logic [511:0] expected_v [REFINEMENTS*16];
  logic [191:0] expected_win [REFINEMENTS];

  string case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      $fatal(1, "no +cases=DIR given");
    end
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/sigma.hex"}, expected_sigma);
    $readmemh({case_dir, "/u.hex"}, expected_u);
    $readmemh({case_dir, "/v.hex"}, expected_v);
    $readmemh({case_dir, "/win.hex"}, expected_win);
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         start;
  logic [4:0]   cand_count;
  logic [127:0] cand_pair;
  logic [2:0]   sweeps;
  logic [3:0]   snr;
  logic         hs_rd_en;
  logic [7:0]   hs_rd_pair;
  logic [511:0] hs_rd_data;
  logic         loaded_last;
  logic         busy;
  logic         done;
  logic         vs_wr_allow;
  logic         vs_wr_en;
  logic         vs_wr_sel;
  logic [6:0]   vs_wr_addr;
  logic [63:0]  vs_wr_data;
  logic         sv_valid;
  logic         sv_last;
  logic [3:0]   sv_rank;
  logic [7:0]   sv_pair;
  logic [127:0] sv_value;
  logic         win_valid;
  logic [3:0]   win_rank;
  logic [7:0]   win_pair;
  logic [31:0]  win_score;
  logic [127:0] win_value;

  bft_svd u_svd (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .start       (start),
    .cand_count  (cand_count),
    .cand_pair   (cand_pair),
    .sweeps      (sweeps),
    .hs_rd_en    (hs_rd_en),
    .hs_rd_pair  (hs_rd_pair),
    .hs_rd_data  (hs_rd_data),
    .loaded_last (loaded_last),
    .busy        (busy),
    .done        (done),
    .vs_wr_allow (vs_wr_allow),
    .vs_wr_en    (vs_wr_en),
    .vs_wr_sel   (vs_wr_sel),
    .vs_wr_addr  (vs_wr_addr),
    .vs_wr_data  (vs_wr_data),
    .sv_valid    (sv_valid),
    .sv_last     (sv_last),
    .sv_rank     (sv_rank),
    .sv_pair     (sv_pair),
    .sv_value    (sv_value)
  );

  bft_cap u_cap (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .snr       (snr),
    .sv_valid  (sv_valid),
    .sv_last   (sv_last),
    .sv_rank   (sv_rank),
    .sv_pair   (sv_pair),
    .sv_value  (sv_value),
    .win_valid (win_valid),
    .win_rank  (win_rank),
    .win_pair  (win_pair),
    .win_score (win_score),
    .win_value (win_value)
  );

  // ==========================================================================
  // Matrix store and vector store stand-ins
  // ==========================================================================

  logic [511:0] matrix_store [256];
  logic [63:0]  u_store [128];
  logic [63:0]  v_store [128];
  int           cycle;
  int           errors;
  int           stall_mode;
  logic [31:0]  noise;

  // Read data is valid for one cycle only, then garbage, so a late capture fails.
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    hs_rd_data <= hs_rd_en ? matrix_store[hs_rd_pair] : {16{noise}};
    if (vs_wr_en) begin
      if (!vs_wr_allow) begin
        $display("ERROR cycle %0d: vector write while not allowed", cycle);
        errors <= errors + 1;
      end
      if (vs_wr_sel) begin
        v_store[vs_wr_addr] <= vs_wr_data;
      end else begin
        u_store[vs_wr_addr] <= vs_wr_data;
      end
    end
  end

  always_comb begin
    case (stall_mode)
      1: vs_wr_allow = noise[3] | noise[7];
      2: vs_wr_allow = (cycle % 700) > 240;
      default: vs_wr_allow = 1'b1;
    endcase
  end

  // ==========================================================================
  // Checks on results
  // ==========================================================================

  int refinement;
  int seen;
  int last_seen;
  int loaded_last_count;
  int reads;
  int last_read_cycle;
  int loaded_last_cycle;
  int win_seen;
  int last_sv_cycle;
  int win_cycle;
  int done_cycle;
  int sv_cycle;
  int start_cycle;

  function automatic logic [511:0] vectors(input logic [63:0] store [128], input int rank);
    logic [511:0] bits;
    for (int word = 0; word < 8; word++) begin
      bits[64*word +: 64] = store[8*rank + word];
    end
    return bits;
  endfunction

  always @(posedge clk) begin
    if (!rst && sv_valid) begin
      int index;
      index = 16 * refinement + int'(sv_rank);
      seen <= seen + 1;
      if (seen > 0 && cycle - sv_cycle < 16) begin
        $display("ERROR refinement %0d: sv_valid %0d cycles after the previous one", refinement, cycle - sv_cycle);
        errors <= errors + 1;
      end
      sv_cycle <= cycle;
      if (sv_last) begin
        last_seen <= last_seen + 1;
        last_sv_cycle <= cycle;
      end
      if (sv_value !== expected_sigma[index]) begin
        $display("ERROR refinement %0d rank %0d: sigma %h, model %h", refinement, sv_rank, sv_value, expected_sigma[index]);
        errors <= errors + 1;
      end
      if (sv_pair !== stimulus[SLOTS*refinement][128 + 8*sv_rank +: 8]) begin
        $display("ERROR refinement %0d rank %0d: pair %0d", refinement, sv_rank, sv_pair);
        errors <= errors + 1;
      end
      if (vectors(u_store, int'(sv_rank)) !== expected_u[index]) begin
        $display("ERROR refinement %0d rank %0d: U %h, model %h", refinement, sv_rank, vectors(u_store, int'(sv_rank)), expected_u[index]);
        errors <= errors + 1;
      end
      if (vectors(v_store, int'(sv_rank)) !== expected_v[index]) begin
        $display("ERROR refinement %0d rank %0d: V %h, model %h", refinement, sv_rank, vectors(v_store, int'(sv_rank)), expected_v[index]);
        errors <= errors + 1;
      end
    end
    if (!rst && win_valid) begin
      logic [191:0] win;
      win = expected_win[refinement];
      win_seen <= win_seen + 1;
      win_cycle <= cycle;
      if (win_rank !== win[3:0] || win_pair !== win[11:4] || win_score !== win[43:12] || win_value !== win[191:64]) begin
        $display("ERROR refinement %0d: winner rank %0d pair %0d score %0d, model rank %0d pair %0d score %0d",
                 refinement, win_rank, win_pair, win_score, win[3:0], win[11:4], win[43:12]);
        errors <= errors + 1;
      end
    end
    if (!rst && hs_rd_en) begin
      reads <= reads + 1;
      last_read_cycle <= cycle;
    end
    if (!rst && done) begin
      done_cycle <= cycle;
    end
    if (!rst && start) begin
      start_cycle <= cycle;
    end
    if (!rst && loaded_last) begin
      loaded_last_count <= loaded_last_count + 1;
      loaded_last_cycle <= cycle;
    end
  end

  // ==========================================================================
  // Refinements
  // ==========================================================================

  initial begin
    int count;
    errors     = 0;
    cycle      = 0;
    noise      = 32'h1234_5678;
    stall_mode = 0;
    start      = 1'b0;
    cand_count = '0;
    cand_pair  = '0;
    sweeps     = '0;
    snr        = '0;
    refinement = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    for (refinement = 0; refinement < REFINEMENTS; refinement++) begin
      logic [511:0] config_word;
      config_word = stimulus[SLOTS*refinement];
      count = int'(config_word[4:0]);
      for (int rank = 0; rank < count; rank++) begin
        matrix_store[config_word[128 + 8*rank +: 8]] = stimulus[SLOTS*refinement + 1 + rank];
      end
      seen              = 0;
      last_seen         = 0;
      win_seen          = 0;
      reads             = 0;
      loaded_last_count = 0;
      stall_mode        = int'(config_word[15:12]);

      @(negedge clk);
      start      = 1'b1;
      cand_count = config_word[4:0];
      sweeps     = config_word[7:5];
      snr        = config_word[11:8];
      cand_pair  = config_word[255:128];
      @(negedge clk);
      start      = 1'b0;
      cand_count = 5'd31;
      sweeps     = 3'd7;
      snr        = 4'd15;
      cand_pair  = '1;

      fork
        begin
          wait (done);
        end
        begin
          repeat (TIMEOUT) @(posedge clk);
          $display("ERROR refinement %0d: no done after %0d cycles", refinement, TIMEOUT);
          errors++;
        end
      join_any
      disable fork;
      repeat (20) @(posedge clk);
      $display("FIGURE svd_cycles refinement %0d count %0d sweeps %0d stall %0d: %0d",
               refinement, count, config_word[7:5], stall_mode, done_cycle - start_cycle);

      if (seen != count || last_seen != (count > 0 ? 1 : 0)) begin
        $display("ERROR refinement %0d: %0d results, %0d last, for %0d candidates", refinement, seen, last_seen, count);
        errors++;
      end
      if (win_seen != (count > 0 ? 1 : 0)) begin
        $display("ERROR refinement %0d: %0d winners", refinement, win_seen);
        errors++;
      end
      if (reads != count || loaded_last_count != (count > 0 ? 1 : 0)
          || (count > 0 && loaded_last_cycle <= last_read_cycle)) begin
        $display("ERROR refinement %0d: %0d reads, %0d loaded_last", refinement, reads, loaded_last_count);
        errors++;
      end
      if (busy) begin
        $display("ERROR refinement %0d: busy after done", refinement);
        errors++;
      end
      if (count > 0 && (win_cycle - last_sv_cycle != 11 || done_cycle - last_sv_cycle != 2)) begin
        $display("ERROR refinement %0d: win_valid %0d and done %0d cycles after the last sv_valid",
                 refinement, win_cycle - last_sv_cycle, done_cycle - last_sv_cycle);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_svd: %0d refinements", REFINEMENTS);
    end else begin
      $display("FAIL tb_svd: %0d errors", errors);
    end
    $finish;
  end

endmodule
