// ===========================================================================
// bft_ctrl.sv : report acceptance, field and refinement sequencing
// ===========================================================================

module bft_ctrl #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        report_valid,
  input  logic [15:0] report_delay,
  input  logic [8:0]  report_pairs,
  input  logic [1:0]  scale,

  output logic        field_start,
  output logic [15:0] field_delay,
  output logic [8:0]  field_pairs,
  output logic [1:0]  field_scale,
  input  logic        field_active,
  input  logic        field_abort,
  input  logic        field_done,

  input  logic [4:0]  cand_count,
  output logic        refine_start,
  output logic [4:0]  refine_count,
  input  logic        svd_busy,
  input  logic        svd_loaded_last,
  input  logic        svd_done,
  input  logic        win_valid,

  output logic        status_field_active,
  output logic        status_refine_busy,
  output logic        event_field,
  output logic        event_refused,
  output logic        event_abort
);

  localparam int MIN_DELAY = (TAPS - 1) / 2;

  // ==========================================================================
  // Report checks
  // ==========================================================================

  logic        check_valid;
  logic [15:0] check_delay;
  logic [8:0]  check_pairs;
  logic        pairs_ok;
  logic        delay_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= report_valid;
    end
    check_delay <= report_delay;
    check_pairs <= report_pairs;
    pairs_ok    <= (report_pairs != 9'd0) && (report_pairs <= 9'd256);
    delay_ok    <= report_delay >= 16'(MIN_DELAY);
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic collecting;
  logic refine_pending;
  logic loading;
  logic winner_due;
  logic field_complete;
  logic waiting;
  logic accept;
  logic refuse;
  logic start_now;

  // A field that completes in the cycle of a report counts as waiting for
  // its refinement, so the report is refused rather than aborting it.
  assign field_complete = collecting & field_done & ~field_abort;
  assign waiting        = refine_pending | loading | field_complete;
  assign accept         = check_valid & pairs_ok & delay_ok & ~waiting;
  assign refuse         = check_valid & ~accept;
  assign start_now      = refine_pending & ~svd_busy & ~winner_due;

  // ==========================================================================
  // Field state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      collecting    <= 1'b0;
      field_start   <= 1'b0;
      event_field   <= 1'b0;
      event_refused <= 1'b0;
      event_abort   <= 1'b0;
    end else begin
      if (accept) begin
        collecting <= 1'b1;
      end else if (field_abort || field_done) begin
        collecting <= 1'b0;
      end
      field_start   <= accept;
      event_field   <= accept;
      event_refused <= refuse;
      event_abort   <= collecting & (field_abort | accept);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      field_delay <= check_delay;
      field_pairs <= check_pairs;
      field_scale <= scale;
    end
  end

  // ==========================================================================
  // Refinement state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      refine_pending <= 1'b0;
      loading        <= 1'b0;
      winner_due     <= 1'b0;
      refine_start   <= 1'b0;
    end else begin
      if (field_complete) begin
        refine_pending <= 1'b1;
      end else if (start_now) begin
        refine_pending <= 1'b0;
      end

      if (start_now) begin
        loading <= 1'b1;
      end else if (svd_loaded_last) begin
        loading <= 1'b0;
      end

      if (start_now) begin
        winner_due <= 1'b1;
      end else if (win_valid) begin
        winner_due <= 1'b0;
      end

      refine_start <= start_now;
    end
  end

  // The SVD copies the candidates in the cycle of refine_start, so the
  // count for the result packet is taken in that cycle too.
  always_ff @(posedge clk) begin
    if (refine_start) begin
      refine_count <= cand_count;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      status_field_active <= 1'b0;
      status_refine_busy  <= 1'b0;
    end else begin
      status_field_active <= collecting;
      status_refine_busy  <= refine_pending | winner_due | svd_busy;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state can break these before the first reset, so they
  // wait for one
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // A completed field is never followed by a second one before its
  // refinement has loaded the last candidate.
  field_after_load : assert property (@(posedge clk) disable iff (rst || !checks_on)
    field_complete |-> !(refine_pending || loading));

  start_with_candidates : assert property (@(posedge clk) disable iff (rst || !checks_on)
    refine_start |-> (cand_count != 5'd0));

  // The front end is active only inside a field that this unit started.
  front_in_field : assert property (@(posedge clk) disable iff (rst || !checks_on)
    field_active |-> collecting);

  // Every refinement ends with one done and one winner.
  logic svd_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      svd_open <= 1'b0;
    end else if (refine_start) begin
      svd_open <= 1'b1;
    end else if (svd_done) begin
      svd_open <= 1'b0;
    end
  end

  done_after_start : assert property (@(posedge clk) disable iff (rst || !checks_on)
    svd_done |-> svd_open);

  winner_after_start : assert property (@(posedge clk) disable iff (rst || !checks_on)
    win_valid |-> winner_due);

endmodule
