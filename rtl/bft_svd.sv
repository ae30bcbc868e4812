// ============================================================================
// bft_svd.sv : one-sided complex Jacobi SVD engine
// ============================================================================

module bft_svd (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [4:0]   cand_count,
  input  logic [127:0] cand_pair,
  input  logic [2:0]   sweeps,
  output logic         hs_rd_en,
  output logic [7:0]   hs_rd_pair,
  input  logic [511:0] hs_rd_data,
  output logic         loaded_last,
  output logic         busy,
  output logic         done,
  input  logic         vs_wr_allow,
  output logic         vs_wr_en,
  output logic         vs_wr_sel,
  output logic [6:0]   vs_wr_addr,
  output logic [63:0]  vs_wr_data,
  output logic         sv_valid,
  output logic         sv_last,
  output logic [3:0]   sv_rank,
  output logic [7:0]   sv_pair,
  output logic [127:0] sv_value
);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [38:1] stage;
  logic        norm;
  logic        preload_capture;
  logic        preload_shift;
  logic        read_active;
  logic        read_slot;
  logic [1:0]  read_p;
  logic [1:0]  read_q;
  logic        apply_active;
  logic        apply_slot;
  logic        apply_v;
  logic [1:0]  apply_p;
  logic [1:0]  apply_q;
  logic        apply_scale;
  logic        write_active;
  logic        write_slot;
  logic        write_v;
  logic [1:0]  write_p;
  logic [1:0]  write_q;
  logic        sigma_write;
  logic        sigma_slot;
  logic [1:0]  sigma_column;
  logic        pass_slot;
  logic        pass_word;
  logic        pass_v;
  logic        pass_high;
  logic        pass_shift_a;
  logic        pass_shift_v;
  logic        fill_start;
  logic        fill_slot;
  logic        fill_end;
  logic [1:0]  identity_row;
  logic        sv_capture;

  bft_svd_seq u_seq (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .cand_count      (cand_count),
    .cand_pair       (cand_pair),
    .sweeps          (sweeps),
    .busy            (busy),
    .done            (done),
    .hs_rd_en        (hs_rd_en),
    .hs_rd_pair      (hs_rd_pair),
    .loaded_last     (loaded_last),
    .preload_capture (preload_capture),
    .preload_shift   (preload_shift),
    .stage           (stage),
    .norm            (norm),
    .read_active     (read_active),
    .read_slot       (read_slot),
    .read_p          (read_p),
    .read_q          (read_q),
    .apply_active    (apply_active),
    .apply_slot      (apply_slot),
    .apply_v         (apply_v),
    .apply_p         (apply_p),
    .apply_q         (apply_q),
    .apply_scale     (apply_scale),
    .write_active    (write_active),
    .write_slot      (write_slot),
    .write_v         (write_v),
    .write_p         (write_p),
    .write_q         (write_q),
    .sigma_write     (sigma_write),
    .sigma_slot      (sigma_slot),
    .sigma_column    (sigma_column),
    .pass_slot       (pass_slot),
    .pass_word       (pass_word),
    .pass_v          (pass_v),
    .pass_high       (pass_high),
    .pass_shift_a    (pass_shift_a),
    .pass_shift_v    (pass_shift_v),
    .fill_start      (fill_start),
    .fill_slot       (fill_slot),
    .fill_end        (fill_end),
    .identity_row    (identity_row),
    .vs_wr_allow     (vs_wr_allow),
    .vs_wr_en        (vs_wr_en),
    .vs_wr_sel       (vs_wr_sel),
    .vs_wr_addr      (vs_wr_addr),
    .sv_capture      (sv_capture),
    .sv_valid        (sv_valid),
    .sv_last         (sv_last),
    .sv_rank         (sv_rank),
    .sv_pair         (sv_pair)
  );

  // ==========================================================================
  // Preload and column stores
  // ==========================================================================

  logic [127:0] load_row;

  bft_svd_preload u_preload (
    .clk     (clk),
    .scan_en (scan_en),
    .capture (preload_capture),
    .matrix  (hs_rd_data),
    .shift   (preload_shift),
    .row     (load_row)
  );

  function automatic logic [3:0] columns(input logic [1:0] p, input logic [1:0] q);
    columns = (4'd1 << p) | (4'd1 << q);
  endfunction

  logic [63:0]  result;
  logic [127:0] a_head [2];
  logic [127:0] v_head [2];
  logic [3:0]   read_mask [2];
  logic [3:0]   apply_mask [2];
  logic [3:0]   write_mask [2];

  // A random start state can break these before the first reset, so they
  // wait for one
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [3:0] a_shift;
    logic [3:0] v_shift;
    logic       here_read;
    logic       here_apply;
    logic       here_write;
    logic       here_pass;

    assign here_read  = read_active && read_slot == 1'(slot);
    assign here_apply = apply_active && apply_slot == 1'(slot);
    assign here_write = write_active && write_slot == 1'(slot);
    assign here_pass  = pass_slot == 1'(slot);

    assign read_mask[slot]  = here_read ? columns(read_p, read_q) : 4'd0;
    assign apply_mask[slot] = here_apply ? columns(apply_p, apply_q) : 4'd0;
    assign write_mask[slot] = here_write ? columns(write_p, write_q) : 4'd0;

    assign a_shift = read_mask[slot]
                   | (apply_v ? 4'd0 : apply_mask[slot])
                   | (write_v ? 4'd0 : write_mask[slot])
                   | {4{here_pass && pass_shift_a}};
    assign v_shift = (apply_v ? apply_mask[slot] : 4'd0)
                   | (write_v ? write_mask[slot] : 4'd0)
                   | {4{here_pass && pass_shift_v}};

    bft_svd_store u_store (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .a_shift      (a_shift),
      .v_shift      (v_shift),
      .a_write      (here_write && !write_v),
      .v_write      (here_write && write_v),
      .write_p      (write_p),
      .write_q      (write_q),
      .write_p_data (result[31:0]),
      .write_q_data (result[63:32]),
      .fill_start   (fill_start && fill_slot == 1'(slot)),
      .fill_end     (fill_end),
      .load_row     (load_row),
      .identity_row (identity_row),
      .a_head       (a_head[slot]),
      .v_head       (v_head[slot])
    );

    // A column shifts for one reason at a time
    shift_sources_apart : assert property (@(posedge clk) disable iff (rst || !checks_on)
      (read_mask[slot] & (apply_v ? 4'd0 : apply_mask[slot])) == 4'd0
      && (read_mask[slot] & (write_v ? 4'd0 : write_mask[slot])) == 4'd0
      && (apply_v != write_v || (apply_mask[slot] & write_mask[slot]) == 4'd0)
      && !(here_pass && (pass_shift_a || pass_shift_v) && (here_read || here_apply || here_write)));
  end

  // ==========================================================================
  // Sums, angle and apply
  // ==========================================================================

  // The three units carry an operation's data from its issue to its last
  // stage and hold nothing between operations, so they are clocked only
  // while one is in flight. They also run in reset, which clears their
  // stage strobes. Each unit has its own gate to keep the trees behind them
  // small.
  logic datapath_enable;
  logic sums_clk;
  logic angle_clk;
  logic apply_clk;

  assign datapath_enable = read_active | (|stage) | rst;

  bft_clock_gate u_sums_gate  (.clk(clk), .enable(datapath_enable), .scan_en(scan_en), .gclk(sums_clk));
  bft_clock_gate u_angle_gate (.clk(clk), .enable(datapath_enable), .scan_en(scan_en), .gclk(angle_clk));
  bft_clock_gate u_apply_gate (.clk(clk), .enable(datapath_enable), .scan_en(scan_en), .gclk(apply_clk));

  logic [127:0] read_head;
  logic [127:0] apply_head;

  assign read_head  = a_head[read_slot];
  assign apply_head = apply_v ? v_head[apply_slot] : a_head[apply_slot];

  logic [33:0]        alpha;
  logic [33:0]        beta;
  logic signed [34:0] gamma_i;
  logic signed [34:0] gamma_q;

  bft_svd_sums u_sums (
    .clk     (sums_clk),
    .row     ({read_head[32*read_q +: 32], read_head[32*read_p +: 32]}),
    .first   (stage[2]),
    .alpha   (alpha),
    .beta    (beta),
    .gamma_i (gamma_i),
    .gamma_q (gamma_q)
  );

  logic [1:0][16:0] coef_u_p;
  logic [1:0][16:0] coef_u_q;
  logic [3:0][16:0] coef_s_i;
  logic [3:0][16:0] coef_s_q;
  logic [3:0]  shift_p;
  logic [3:0]  shift_q;
  logic        zero_p;
  logic        zero_q;
  logic [31:0] sigma;

  bft_svd_angle u_angle (
    .clk      (angle_clk),
    .stage    (stage[31:1]),
    .norm     (norm),
    .alpha    (alpha),
    .beta     (beta),
    .gamma_i  (gamma_i),
    .gamma_q  (gamma_q),
    .coef_u_p (coef_u_p),
    .coef_u_q (coef_u_q),
    .coef_s_i (coef_s_i),
    .coef_s_q (coef_s_q),
    .shift_p  (shift_p),
    .shift_q  (shift_q),
    .zero_p   (zero_p),
    .zero_q   (zero_q),
    .sigma    (sigma)
  );

  bft_svd_apply u_apply (
    .clk      (apply_clk),
    .row      ({apply_head[32*apply_q +: 32], apply_head[32*apply_p +: 32]}),
    .scale    (apply_scale),
    .shift_p  (shift_p),
    .shift_q  (shift_q),
    .zero_p   (zero_p),
    .zero_q   (zero_q),
    .coef_u_p (coef_u_p),
    .coef_u_q (coef_u_q),
    .coef_s_i (coef_s_i),
    .coef_s_q (coef_s_q),
    .result   (result)
  );

  // ==========================================================================
  // Singular values and output words
  // ==========================================================================

  logic [31:0] sigma_store [2][4];

  always_ff @(posedge clk) begin
    if (sigma_write) begin
      sigma_store[sigma_slot][sigma_column] <= sigma;
    end
  end

  always_ff @(posedge clk) begin
    if (sv_capture) begin
      sv_value <= {sigma_store[pass_slot][3], sigma_store[pass_slot][2],
                   sigma_store[pass_slot][1], sigma_store[pass_slot][0]};
    end
  end

  logic [127:0] pass_head;

  assign pass_head = pass_v ? v_head[pass_slot] : a_head[pass_slot];

  always_ff @(posedge clk) begin
    if (pass_word) begin
      vs_wr_data <= pass_high ? pass_head[127:64] : pass_head[63:0];
    end
  end

endmodule
