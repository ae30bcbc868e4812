// ===========================================================================
// bft_corr.sv : Golay correlator bank and holding banks
// ===========================================================================

module bft_corr #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   word_valid,
  input  logic [255:0] word_data,

  input  logic         field_start,
  input  logic [15:0]  field_delay,
  input  logic [8:0]   field_pairs,
  input  logic         sample_rst,
  input  logic [3:0]   overflow,
  output logic         field_active,
  output logic         field_abort,

  output logic         drain_ready,
  output logic [7:0]   drain_pair,
  output logic         drain_last,
  input  logic [2:0]   drain_tap,
  input  logic         drain_shift,
  output logic [135:0] drain_data,
  input  logic         drain_release,
  input  logic         drain_done,
  output logic         drain_flush
);

  localparam int CENTRE = (TAPS - 1) / 2;

  // ---------------------------------------------------------------------------
  // Field state
  // ---------------------------------------------------------------------------

  logic       abort_pulse;
  logic       abort_event;
  logic       clear;
  logic [3:0] chain_collision;
  logic [3:0] chain_complete;
  logic [8:0] pairs_held;

  assign clear       = field_start | abort_pulse | drain_done;
  assign abort_event = field_active & ~abort_pulse & ~drain_done & ~field_start
                     & ((|chain_collision) | sample_rst | (|overflow));

  always_ff @(posedge clk) begin
    if (rst) begin
      field_active <= 1'b0;
      abort_pulse  <= 1'b0;
    end else begin
      abort_pulse <= abort_event;
      if (field_start) begin
        field_active <= 1'b1;
      end else if (abort_pulse | drain_done) begin
        field_active <= 1'b0;
      end
    end
  end

  assign field_abort = abort_pulse & ~field_start;
  assign drain_flush = field_start | abort_pulse;

  // ---------------------------------------------------------------------------
  // Start position
  // ---------------------------------------------------------------------------

  // Tap 0 starts at d - CENTRE. A group is taken in the word that holds its
  // last sample, so tap 0's first group comes with word (d - CENTRE + 3) / 4.
  logic [16:0] first_end;

  assign first_end = 17'(field_delay) - 17'(CENTRE) + 17'd3;

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 4; r++) begin : g_chain
    bft_corr_chain #(.TAPS(TAPS)) u_chain (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .start        (field_start),
      .clear        (clear),
      .active       (field_active),
      .start_word   (first_end[16:2]),
      .start_phase  (first_end[1:0]),
      .start_first  (field_delay == 16'(CENTRE)),
      .pairs        (field_pairs),
      .word_valid   (word_valid[r]),
      .word_data    (word_data[64 * r +: 64]),
      .drain_tap    (drain_tap),
      .drain_shift  (drain_shift),
      .release_bank (drain_release),
      .drain_entry  (drain_data[34 * r +: 34]),
      .complete     (chain_complete[r]),
      .collision    (chain_collision[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Drain control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      drain_ready <= 1'b0;
      drain_pair  <= '0;
    end else begin
      drain_ready <= field_active & (&chain_complete) & ~drain_release;
      if (drain_release) begin
        drain_pair <= drain_pair + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_held <= '0;
    end else if (field_start) begin
      pairs_held <= field_pairs;
    end
  end

  assign drain_last = {1'b0, drain_pair} == pairs_held - 9'd1;

endmodule
