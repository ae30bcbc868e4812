// ===========================================================================
// store_capture.sv : the SVD captures store data only after its read
// ===========================================================================

module store_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   cand_count,
  input  logic [127:0] cand_pair,
  input  logic [2:0]   sweeps,
  input  logic         vs_wr_allow,
  input  logic         shift,
  input  logic [511:0] matrix_a,
  input  logic [511:0] matrix_b
);

  logic hs_rd_en;
  logic capture;

  // sequencer with every input free
  bft_svd_seq u_seq (
    .clk (clk), .rst (rst), .start (start), .cand_count (cand_count),
    .cand_pair (cand_pair), .sweeps (sweeps), .busy (), .done (),
    .hs_rd_en (hs_rd_en), .hs_rd_pair (), .loaded_last (),
    .preload_capture (capture), .preload_shift (),
    .stage (), .norm (), .read_active (), .read_slot (), .read_p (), .read_q (),
    .apply_active (), .apply_slot (), .apply_v (), .apply_p (), .apply_q (),
    .apply_scale (), .write_active (), .write_slot (), .write_v (), .write_p (),
    .write_q (), .sigma_write (), .sigma_slot (), .sigma_column (),
    .pass_slot (), .pass_word (), .pass_v (), .pass_high (), .pass_shift_a (),
    .pass_shift_v (), .fill_start (), .fill_slot (), .fill_end (), .identity_row (),
    .vs_wr_allow (vs_wr_allow), .vs_wr_en (), .vs_wr_sel (), .vs_wr_addr (),
    .sv_capture (), .sv_valid (), .sv_last (), .sv_rank (), .sv_pair ()
  );

  // Two preloads take the sequencer's capture and any shift, each with
  // its own data, which agree only in the cycles that it captures.
  logic [127:0] row_a;
  logic [127:0] row_b;

  bft_svd_preload u_preload_a (
    .clk (clk), .scan_en (1'b0), .capture (capture), .matrix (matrix_a),
    .shift (shift), .row (row_a)
  );

  bft_svd_preload u_preload_b (
    .clk (clk), .scan_en (1'b0), .capture (capture), .matrix (matrix_b),
    .shift (shift), .row (row_b)
  );

  logic started = 1'b0;
  logic read_past;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    read_past <= hs_rd_en;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      for (int row = 0; row < 4; row++) begin
        assume (u_preload_a.rows[row] == u_preload_b.rows[row]);
      end
    end
    if (capture) begin
      assume (matrix_a == matrix_b);
    end
    if (started) begin
`ifdef LOOSE
      assert (!capture || hs_rd_en);
`else
      assert (!capture || read_past);
`endif
      for (int row = 0; row < 4; row++) begin
        assert (u_preload_a.rows[row] == u_preload_b.rows[row]);
      end
      assert (row_a == row_b);
    end
  end

endmodule
