// ===========================================================================
// ctrl_pairs.sv : field_pairs changes only with field_start
// ===========================================================================

module ctrl_pairs (
  input  logic        clk,
  input  logic        rst,
  input  logic        report_valid,
  input  logic [15:0] report_delay,
  input  logic [8:0]  report_pairs,
  input  logic [1:0]  scale,
  input  logic        field_active,
  input  logic        field_abort,
  input  logic        field_done,
  input  logic [4:0]  cand_count,
  input  logic        svd_busy,
  input  logic        svd_loaded_last,
  input  logic        svd_done,
  input  logic        win_valid
);

  logic        field_start;
  logic [15:0] field_delay;
  logic [8:0]  field_pairs;
  logic [1:0]  field_scale;
  logic        refine_start;
  logic [4:0]  refine_count;
  logic        status_field_active;
  logic        status_refine_busy;
  logic        event_field;
  logic        event_refused;
  logic        event_abort;

  bft_ctrl u_ctrl (
    .clk                 (clk),
    .rst                 (rst),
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

  // ---------------------------------------------------------------------------
  // Load of field_pairs
  // ---------------------------------------------------------------------------

  // No reset is assumed, so the lemma holds from any state.
  logic       started = 1'b0;
  logic       rst_past;
  logic [8:0] pairs_past;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    rst_past   <= rst;
    pairs_past <= field_pairs;
  end

  always_comb begin
    if (started && !rst_past && field_pairs != pairs_past) begin
      assert (field_start);
    end
  end

endmodule
