// ===========================================================================
// ctrl_start.sv : a field starts with 1 to 256 pairs
// ===========================================================================

module ctrl_start (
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
  // Pairs at a field start
  // ---------------------------------------------------------------------------

  // The first cycle's reset is the only assumption.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else if (field_start) begin
      assert (field_pairs != 9'd0 && field_pairs <= 9'd256);
    end
  end

endmodule
