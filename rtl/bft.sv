// ===========================================================================
// bft.sv : beamforming training solver top level
// ===========================================================================

module bft #(
  parameter int TAPS = 2
) (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        rst_reg_n,

  input  logic        rx0_valid,
  input  logic [63:0] rx0_data,
  input  logic        rx1_valid,
  input  logic [63:0] rx1_data,
  input  logic        rx2_valid,
  input  logic [63:0] rx2_data,
  input  logic        rx3_valid,
  input  logic [63:0] rx3_data,

  input  logic        sync_valid,
  input  logic [15:0] sync_delay,
  input  logic [8:0]  sync_pairs,

  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic core_sample_rst;
  logic core_reg_rst;
  logic sample_rst;
  logic sample_core_rst;
  logic reg_rst;
  logic reg_core_rst;

  bft_reset_sync u_rst_core (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst    (core_rst)
  );

  bft_reset_sync u_rst_core_sample (
    .clk    (clk_core),
    .arst_n (rst_sample_n),
    .rst    (core_sample_rst)
  );

  bft_reset_sync u_rst_core_reg (
    .clk    (clk_core),
    .arst_n (rst_reg_n),
    .rst    (core_reg_rst)
  );

  bft_reset_sync u_rst_sample (
    .clk    (clk_sample),
    .arst_n (rst_sample_n),
    .rst    (sample_rst)
  );

  bft_reset_sync u_rst_sample_core (
    .clk    (clk_sample),
    .arst_n (rst_core_n),
    .rst    (sample_core_rst)
  );

  bft_reset_sync u_rst_reg (
    .clk    (clk_reg),
    .arst_n (rst_reg_n),
    .rst    (reg_rst)
  );

  bft_reset_sync u_rst_reg_core (
    .clk    (clk_reg),
    .arst_n (rst_core_n),
    .rst    (reg_core_rst)
  );

  // Every domain takes its reset one register after the synchronizers, so a
  // plain reset and an ORed one reach their flops on the same edge.
  logic core_domain_rst;
  logic fifo_rd_rst;
  logic link_core_rst;
  logic fifo_wr_rst;
  logic link_reg_rst;

  always_ff @(posedge clk_core) begin
    core_domain_rst <= core_rst;
    fifo_rd_rst     <= core_rst | core_sample_rst;
    link_core_rst   <= core_rst | core_reg_rst;
  end

  always_ff @(posedge clk_sample) begin
    fifo_wr_rst <= sample_rst | sample_core_rst;
  end

  always_ff @(posedge clk_reg) begin
    link_reg_rst <= reg_rst | reg_core_rst;
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Sample words
  logic [3:0]   rx_valid_q;
  logic [255:0] rx_data_q;

  always_ff @(posedge clk_sample) begin
    if (fifo_wr_rst) begin
      rx_valid_q <= '0;
    end else begin
      rx_valid_q <= {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
    end
    rx_data_q <= {rx3_data, rx2_data, rx1_data, rx0_data};
  end

  // Synchronizer report
  logic        report_valid;
  logic [15:0] report_delay;
  logic [8:0]  report_pairs;

  always_ff @(posedge clk_core) begin
    if (core_domain_rst) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= sync_valid;
    end
    report_delay <= sync_delay;
    report_pairs <= sync_pairs;
  end

  // ==========================================================================
  // Sample FIFOs
  // ==========================================================================

  logic [3:0]   word_valid;
  logic [255:0] word_data;
  logic [3:0]   overflow;
  logic [63:0]  drops;

  for (genvar chain = 0; chain < 4; chain++) begin : g_fifo
    bft_fifo u_fifo (
      .clk_wr      (clk_sample),
      .wr_rst      (fifo_wr_rst),
      .wr_valid    (rx_valid_q[chain]),
      .wr_data     (rx_data_q[64*chain +: 64]),
      .clk_rd      (clk_core),
      .rd_rst      (fifo_rd_rst),
      .rd_valid    (word_valid[chain]),
      .rd_data     (word_data[64*chain +: 64]),
      .rd_overflow (overflow[chain]),
      .rd_drops    (drops[16*chain +: 16]),
      .scan_en     (scan_en)
    );
  end

  // ==========================================================================
  // Correlator and tap select
  // ==========================================================================

  logic        field_start;
  logic [15:0] field_delay;
  logic [8:0]  field_pairs;
  logic [1:0]  field_scale;
  logic        field_active;
  logic        field_abort;
  logic        field_done;

  logic         mat_valid;
  logic [7:0]   mat_pair;
  logic [511:0] mat_data;
  logic [31:0]  mat_norm;

  // Drain bus between the holding banks and tap select
  logic         drain_ready;
  logic [7:0]   drain_pair;
  logic         drain_last;
  logic [2:0]   drain_tap;
  logic         drain_shift;
  logic [135:0] drain_data;
  logic         drain_release;
  logic         drain_done;
  logic         drain_flush;

  bft_corr #(
    .TAPS (TAPS)
  ) u_corr (
    .clk           (clk_core),
    .rst           (core_domain_rst),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .field_start   (field_start),
    .field_delay   (field_delay),
    .field_pairs   (field_pairs),
    .sample_rst    (fifo_rd_rst),
    .overflow      (overflow),
    .field_active  (field_active),
    .field_abort   (field_abort),
    .drain_ready   (drain_ready),
    .drain_pair    (drain_pair),
    .drain_last    (drain_last),
    .drain_tap     (drain_tap),
    .drain_shift   (drain_shift),
    .drain_data    (drain_data),
    .drain_release (drain_release),
    .drain_done    (drain_done),
    .drain_flush   (drain_flush),
    .scan_en       (scan_en)
  );

  bft_tapsel #(
    .TAPS (TAPS)
  ) u_tapsel (
    .clk           (clk_core),
    .rst           (core_domain_rst),
    .drain_ready   (drain_ready),
    .drain_pair    (drain_pair),
    .drain_last    (drain_last),
    .drain_tap     (drain_tap),
    .drain_shift   (drain_shift),
    .drain_data    (drain_data),
    .drain_release (drain_release),
    .drain_done    (drain_done),
    .drain_flush   (drain_flush),
    .scale         (field_scale),
    .mat_valid     (mat_valid),
    .mat_pair      (mat_pair),
    .mat_data      (mat_data),
    .mat_norm      (mat_norm),
    .field_done    (field_done),
    .scan_en       (scan_en)
  );

  // ==========================================================================
  // Matrix store and sorter
  // ==========================================================================

  logic         hs_rd_en;
  logic [7:0]   hs_rd_pair;
  logic [511:0] hs_rd_data;
  logic         host_req;
  logic [7:0]   host_pair;
  logic [3:0]   host_entry;
  logic         host_ack;
  logic [31:0]  host_data;

  bft_hstore u_hstore (
    .clk        (clk_core),
    .rst        (core_domain_rst),
    .wr_en      (mat_valid),
    .wr_pair    (mat_pair),
    .wr_data    (mat_data),
    .rd_en      (hs_rd_en),
    .rd_pair    (hs_rd_pair),
    .rd_data    (hs_rd_data),
    .host_req   (host_req),
    .host_pair  (host_pair),
    .host_entry (host_entry),
    .host_ack   (host_ack),
    .host_data  (host_data),
    .scan_en    (scan_en)
  );

  logic [4:0]   cand_count;
  logic [127:0] cand_pair;

  bft_sort u_sort (
    .clk        (clk_core),
    .rst        (core_domain_rst),
    .clear      (field_start),
    .ins_valid  (mat_valid),
    .ins_norm   (mat_norm),
    .ins_pair   (mat_pair),
    .cand_count (cand_count),
    .cand_pair  (cand_pair),
    .scan_en    (scan_en)
  );

  // ==========================================================================
  // SVD engine and capacity unit
  // ==========================================================================

  logic         refine_start;
  logic [2:0]   sweeps;
  logic [3:0]   snr;
  logic         svd_loaded_last;
  logic         svd_busy;
  logic         svd_done;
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

  bft_svd u_svd (
    .clk         (clk_core),
    .rst         (core_domain_rst),
    .start       (refine_start),
    .cand_count  (cand_count),
    .cand_pair   (cand_pair),
    .sweeps      (sweeps),
    .hs_rd_en    (hs_rd_en),
    .hs_rd_pair  (hs_rd_pair),
    .hs_rd_data  (hs_rd_data),
    .loaded_last (svd_loaded_last),
    .busy        (svd_busy),
    .done        (svd_done),
    .vs_wr_allow (vs_wr_allow),
    .vs_wr_en    (vs_wr_en),
    .vs_wr_sel   (vs_wr_sel),
    .vs_wr_addr  (vs_wr_addr),
    .vs_wr_data  (vs_wr_data),
    .sv_valid    (sv_valid),
    .sv_last     (sv_last),
    .sv_rank     (sv_rank),
    .sv_pair     (sv_pair),
    .sv_value    (sv_value),
    .scan_en     (scan_en)
  );

  logic         win_valid;
  logic [3:0]   win_rank;
  logic [7:0]   win_pair;
  logic [31:0]  win_score;
  logic [127:0] win_value;

  bft_cap u_cap (
    .clk       (clk_core),
    .rst       (core_domain_rst),
    .start     (refine_start),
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
  // Vector store and result stream
  // ==========================================================================

  logic        vs_rd_en;
  logic        vs_rd_sel;
  logic [6:0]  vs_rd_addr;
  logic [63:0] vs_rd_data;
  logic        packet_pending;
  logic [4:0]  refine_count;

  bft_vstore u_vstore (
    .clk      (clk_core),
    .rst      (core_domain_rst),
    .wr_en    (vs_wr_en),
    .wr_sel   (vs_wr_sel),
    .wr_addr  (vs_wr_addr),
    .wr_data  (vs_wr_data),
    .rd_en    (vs_rd_en),
    .rd_sel   (vs_rd_sel),
    .rd_addr  (vs_rd_addr),
    .rd_data  (vs_rd_data),
    .scan_en  (scan_en)
  );

  bft_result u_result (
    .clk            (clk_core),
    .rst            (core_domain_rst),
    .win_valid      (win_valid),
    .win_rank       (win_rank),
    .win_pair       (win_pair),
    .win_score      (win_score),
    .win_value      (win_value),
    .win_count      (refine_count),
    .rd_en          (vs_rd_en),
    .rd_sel         (vs_rd_sel),
    .rd_addr        (vs_rd_addr),
    .rd_data        (vs_rd_data),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .packet_pending (packet_pending),
    .scan_en        (scan_en)
  );

  assign vs_wr_allow = ~packet_pending;

  // ==========================================================================
  // Control and registers
  // ==========================================================================

  logic [1:0] scale;
  logic       status_field_active;
  logic       status_refine_busy;
  logic       event_field;
  logic       event_refused;
  logic       event_abort;

  bft_ctrl #(
    .TAPS (TAPS)
  ) u_ctrl (
    .clk                 (clk_core),
    .rst                 (core_domain_rst),
    .report_valid        (report_valid),
    .report_delay        (report_delay),
    .report_pairs        (report_pairs),
    .scale               (scale),
    .field_start         (field_start),
    .field_delay         (field_delay),
    .field_pairs         (field_pairs),
    .field_scale         (field_scale),
    .field_active        (field_active),
    .field_abort         (field_abort),
    .field_done          (field_done),
    .cand_count          (cand_count),
    .refine_start        (refine_start),
    .refine_count        (refine_count),
    .svd_busy            (svd_busy),
    .svd_loaded_last     (svd_loaded_last),
    .svd_done            (svd_done),
    .win_valid           (win_valid),
    .status_field_active (status_field_active),
    .status_refine_busy  (status_refine_busy),
    .event_field         (event_field),
    .event_refused       (event_refused),
    .event_abort         (event_abort)
  );

  bft_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk_reg        (clk_reg),
    .reg_rst        (link_reg_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk_core),
    .rst            (core_domain_rst),
    .link_rst       (link_core_rst),
    .sweeps         (sweeps),
    .scale          (scale),
    .snr            (snr),
    .field_active   (status_field_active),
    .refine_busy    (status_refine_busy),
    .packet_pending (packet_pending),
    .event_field    (event_field),
    .event_refused  (event_refused),
    .event_abort    (event_abort),
    .overflow       (overflow),
    .drops          (drops),
    .host_req       (host_req),
    .host_pair      (host_pair),
    .host_entry     (host_entry),
    .host_ack       (host_ack),
    .host_data      (host_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
