// ===========================================================================
// cap_miter.sv : frozen and mutant capacity unit with result and control
// ===========================================================================

module cap_miter (
  input  logic         clk,
  input  logic         rst,

  input  logic         report_valid,
  input  logic [15:0]  report_delay,
  input  logic [8:0]   report_pairs,
  input  logic [1:0]   scale,
  input  logic         field_active,
  input  logic         field_abort,
  input  logic         field_done,
  input  logic [4:0]   cand_count,
  input  logic         svd_busy,
  input  logic         svd_loaded_last,
  input  logic         svd_done,

  input  logic [3:0]   snr,
  input  logic         sv_valid,
  input  logic         sv_last,
  input  logic [3:0]   sv_rank,
  input  logic [7:0]   sv_pair,
  input  logic [127:0] sv_value,

  input  logic [63:0]  vs_rd_data,
  input  logic         res_ready
);

  // ---------------------------------------------------------------------------
  // Reset length
  // ---------------------------------------------------------------------------

  // A core reset is assumed to last at least two cycles. rst_core_n is held
  // low for at least four clk_core periods (Interface, section 2), and the
  // synchronizer passes both of its edges, so the domain stays in reset for
  // at least three.
  logic started   = 1'b0;
  logic rst_past  = 1'b0;
  logic rst_first = 1'b0;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    rst_past  <= rst;
    rst_first <= rst && !rst_past;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
`ifndef SHORT_RESET
    if (rst_first) begin
      assume (rst);
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // Frozen and mutant copies
  // ---------------------------------------------------------------------------

  // Each copy holds its own control unit, capacity unit and result unit. The
  // SVD and the vector store are outside both and alike, which holds while
  // everything that the copies send them is equal.
  logic         field_start_f,   field_start_m;
  logic [15:0]  field_delay_f,   field_delay_m;
  logic [8:0]   field_pairs_f,   field_pairs_m;
  logic [1:0]   field_scale_f,   field_scale_m;
  logic         refine_start_f,  refine_start_m;
  logic [4:0]   refine_count_f,  refine_count_m;
  logic         field_status_f,  field_status_m;
  logic         refine_status_f, refine_status_m;
  logic         event_field_f,   event_field_m;
  logic         event_refused_f, event_refused_m;
  logic         event_abort_f,   event_abort_m;
  logic         win_valid_f,     win_valid_m;
  logic [3:0]   win_rank_f,      win_rank_m;
  logic [7:0]   win_pair_f,      win_pair_m;
  logic [31:0]  win_score_f,     win_score_m;
  logic [127:0] win_value_f,     win_value_m;
  logic         rd_en_f,         rd_en_m;
  logic         rd_sel_f,        rd_sel_m;
  logic [6:0]   rd_addr_f,       rd_addr_m;
  logic         res_valid_f,     res_valid_m;
  logic         res_last_f,      res_last_m;
  logic [63:0]  res_data_f,      res_data_m;
  logic         pending_f,       pending_m;

  bft_ctrl #(.TAPS(2)) u_ctrl_f (
    .clk (clk), .rst (rst),
    .report_valid (report_valid), .report_delay (report_delay), .report_pairs (report_pairs),
    .scale (scale), .field_start (field_start_f), .field_delay (field_delay_f),
    .field_pairs (field_pairs_f), .field_scale (field_scale_f),
    .field_active (field_active), .field_abort (field_abort), .field_done (field_done),
    .cand_count (cand_count), .refine_start (refine_start_f), .refine_count (refine_count_f),
    .svd_busy (svd_busy), .svd_loaded_last (svd_loaded_last), .svd_done (svd_done),
    .win_valid (win_valid_f),
    .status_field_active (field_status_f), .status_refine_busy (refine_status_f),
    .event_field (event_field_f), .event_refused (event_refused_f), .event_abort (event_abort_f)
  );

  bft_ctrl #(.TAPS(2)) u_ctrl_m (
    .clk (clk), .rst (rst),
    .report_valid (report_valid), .report_delay (report_delay), .report_pairs (report_pairs),
    .scale (scale), .field_start (field_start_m), .field_delay (field_delay_m),
    .field_pairs (field_pairs_m), .field_scale (field_scale_m),
    .field_active (field_active), .field_abort (field_abort), .field_done (field_done),
    .cand_count (cand_count), .refine_start (refine_start_m), .refine_count (refine_count_m),
    .svd_busy (svd_busy), .svd_loaded_last (svd_loaded_last), .svd_done (svd_done),
    .win_valid (win_valid_m),
    .status_field_active (field_status_m), .status_refine_busy (refine_status_m),
    .event_field (event_field_m), .event_refused (event_refused_m), .event_abort (event_abort_m)
  );

  bft_cap u_cap_f (
    .clk (clk), .rst (rst), .start (refine_start_f), .snr (snr),
    .sv_valid (sv_valid), .sv_last (sv_last), .sv_rank (sv_rank), .sv_pair (sv_pair),
    .sv_value (sv_value), .win_valid (win_valid_f), .win_rank (win_rank_f),
    .win_pair (win_pair_f), .win_score (win_score_f), .win_value (win_value_f)
  );

  `MUTANT u_cap_m (
    .clk (clk), .rst (rst), .start (refine_start_m), .snr (snr),
    .sv_valid (sv_valid), .sv_last (sv_last), .sv_rank (sv_rank), .sv_pair (sv_pair),
    .sv_value (sv_value), .win_valid (win_valid_m), .win_rank (win_rank_m),
    .win_pair (win_pair_m), .win_score (win_score_m), .win_value (win_value_m)
  );

  bft_result u_result_f (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .win_valid (win_valid_f), .win_rank (win_rank_f), .win_pair (win_pair_f),
    .win_score (win_score_f), .win_value (win_value_f), .win_count (refine_count_f),
    .rd_en (rd_en_f), .rd_sel (rd_sel_f), .rd_addr (rd_addr_f), .rd_data (vs_rd_data),
    .res_valid (res_valid_f), .res_last (res_last_f), .res_data (res_data_f),
    .res_ready (res_ready), .packet_pending (pending_f)
  );

  bft_result u_result_m (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .win_valid (win_valid_m), .win_rank (win_rank_m), .win_pair (win_pair_m),
    .win_score (win_score_m), .win_value (win_value_m), .win_count (refine_count_m),
    .rd_en (rd_en_m), .rd_sel (rd_sel_m), .rd_addr (rd_addr_m), .rd_data (vs_rd_data),
    .res_valid (res_valid_m), .res_last (res_last_m), .res_data (res_data_m),
    .res_ready (res_ready), .packet_pending (pending_m)
  );

  // ---------------------------------------------------------------------------
  // What the ports and the rest of the block see
  // ---------------------------------------------------------------------------

  // Both copies power up in one state. The vector store takes the read
  // address only with its read enable.
  always_comb begin
    `include "cap_share.svh"
    if (!started) begin
      `include "cap_couple.svh"
    end else begin
      assert (field_start_f == field_start_m);
      assert (field_delay_f == field_delay_m);
      assert (field_pairs_f == field_pairs_m);
      assert (field_scale_f == field_scale_m);
      assert (refine_start_f == refine_start_m);
      assert (refine_count_f == refine_count_m);
      assert (field_status_f == field_status_m);
      assert (refine_status_f == refine_status_m);
      assert (event_field_f == event_field_m);
      assert (event_refused_f == event_refused_m);
      assert (event_abort_f == event_abort_m);
      assert (res_valid_f == res_valid_m);
      assert (res_last_f == res_last_m);
      assert (res_data_f == res_data_m);
      assert (pending_f == pending_m);
      assert (rd_en_f == rd_en_m);
      if (rd_en_f) begin
        assert (rd_sel_f == rd_sel_m);
        assert (rd_addr_f == rd_addr_m);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for induction
  // ---------------------------------------------------------------------------

  // The mutant's win_valid differs only in the second cycle of a reset, in
  // which the frozen one is 0. Its record differs only while no packet is
  // pending, and the next winner loads both records.
  always_comb begin
    if (started) begin
      assert (win_valid_f == win_valid_m || (rst_first && !win_valid_f));
      if (pending_f) begin
        assert (u_result_f.record_rank == u_result_m.record_rank);
        assert (u_result_f.record_pair == u_result_m.record_pair);
        assert (u_result_f.record_score == u_result_m.record_score);
        assert (u_result_f.record_value == u_result_m.record_value);
        assert (u_result_f.record_count == u_result_m.record_count);
      end
      `include "cap_equal.svh"
    end
  end

endmodule
