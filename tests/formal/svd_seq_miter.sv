// ===========================================================================
// svd_seq_miter.sv : frozen and mutant sequencer, same inputs
// ===========================================================================

module svd_seq_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         start_free,
  input  logic [4:0]   cand_count,
  input  logic [127:0] cand_pair,
  input  logic [2:0]   sweeps,
  input  logic         vs_wr_allow,
  input  logic         report_valid,
  input  logic [15:0]  report_delay,
  input  logic [8:0]   report_pairs,
  input  logic [1:0]   scale,
  input  logic         field_active,
  input  logic         field_abort,
  input  logic         field_done,
  input  logic         win_valid
);

  localparam int OUTPUTS = 113;

  logic [OUTPUTS-1:0] out_frozen;
  logic [OUTPUTS-1:0] out_mutant;
  logic               busy;
  logic               done;
  logic               loaded_last;
  logic               start;

`ifdef CONTROL
  // The control unit gives the start, with its other inputs free.
  logic        field_start;
  logic [15:0] field_delay;
  logic [8:0]  field_pairs;
  logic [1:0]  field_scale;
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
    .refine_start        (start),
    .refine_count        (refine_count),
    .svd_busy            (busy),
    .svd_loaded_last     (loaded_last),
    .svd_done            (done),
    .win_valid           (win_valid),
    .status_field_active (status_field_active),
    .status_refine_busy  (status_refine_busy),
    .event_field         (event_field),
    .event_refused       (event_refused),
    .event_abort         (event_abort)
  );
`else
  assign start = start_free;
`endif

  assign busy        = out_frozen[0];
  assign done        = out_frozen[1];
  assign loaded_last = out_frozen[11];

  bft_svd_seq u_frozen (
    .clk(clk), .rst(rst), .start(start), .cand_count(cand_count), .cand_pair(cand_pair), .sweeps(sweeps),
    .busy(out_frozen[0]), .done(out_frozen[1]), .hs_rd_en(out_frozen[2]), .hs_rd_pair(out_frozen[10:3]),
    .loaded_last(out_frozen[11]), .preload_capture(out_frozen[12]), .preload_shift(out_frozen[13]),
    .stage(out_frozen[51:14]), .norm(out_frozen[52]), .read_active(out_frozen[53]), .read_slot(out_frozen[54]),
    .read_p(out_frozen[56:55]), .read_q(out_frozen[58:57]), .apply_active(out_frozen[59]),
    .apply_slot(out_frozen[60]), .apply_v(out_frozen[61]), .apply_p(out_frozen[63:62]),
    .apply_q(out_frozen[65:64]), .apply_scale(out_frozen[66]), .write_active(out_frozen[67]),
    .write_slot(out_frozen[68]), .write_v(out_frozen[69]), .write_p(out_frozen[71:70]),
    .write_q(out_frozen[73:72]), .sigma_write(out_frozen[74]), .sigma_slot(out_frozen[75]),
    .sigma_column(out_frozen[77:76]), .pass_slot(out_frozen[78]), .pass_word(out_frozen[79]),
    .pass_v(out_frozen[80]), .pass_high(out_frozen[81]), .pass_shift_a(out_frozen[82]),
    .pass_shift_v(out_frozen[83]), .fill_start(out_frozen[84]), .fill_slot(out_frozen[85]),
    .fill_end(out_frozen[86]), .identity_row(out_frozen[88:87]), .vs_wr_allow(vs_wr_allow),
    .vs_wr_en(out_frozen[89]), .vs_wr_sel(out_frozen[90]), .vs_wr_addr(out_frozen[97:91]),
    .sv_capture(out_frozen[98]), .sv_valid(out_frozen[99]), .sv_last(out_frozen[100]),
    .sv_rank(out_frozen[104:101]), .sv_pair(out_frozen[112:105])
  );

  `MUTANT u_mutant (
    .clk(clk), .rst(rst), .start(start), .cand_count(cand_count), .cand_pair(cand_pair), .sweeps(sweeps),
    .busy(out_mutant[0]), .done(out_mutant[1]), .hs_rd_en(out_mutant[2]), .hs_rd_pair(out_mutant[10:3]),
    .loaded_last(out_mutant[11]), .preload_capture(out_mutant[12]), .preload_shift(out_mutant[13]),
    .stage(out_mutant[51:14]), .norm(out_mutant[52]), .read_active(out_mutant[53]), .read_slot(out_mutant[54]),
    .read_p(out_mutant[56:55]), .read_q(out_mutant[58:57]), .apply_active(out_mutant[59]),
    .apply_slot(out_mutant[60]), .apply_v(out_mutant[61]), .apply_p(out_mutant[63:62]),
    .apply_q(out_mutant[65:64]), .apply_scale(out_mutant[66]), .write_active(out_mutant[67]),
    .write_slot(out_mutant[68]), .write_v(out_mutant[69]), .write_p(out_mutant[71:70]),
    .write_q(out_mutant[73:72]), .sigma_write(out_mutant[74]), .sigma_slot(out_mutant[75]),
    .sigma_column(out_mutant[77:76]), .pass_slot(out_mutant[78]), .pass_word(out_mutant[79]),
    .pass_v(out_mutant[80]), .pass_high(out_mutant[81]), .pass_shift_a(out_mutant[82]),
    .pass_shift_v(out_mutant[83]), .fill_start(out_mutant[84]), .fill_slot(out_mutant[85]),
    .fill_end(out_mutant[86]), .identity_row(out_mutant[88:87]), .vs_wr_allow(vs_wr_allow),
    .vs_wr_en(out_mutant[89]), .vs_wr_sel(out_mutant[90]), .vs_wr_addr(out_mutant[97:91]),
    .sv_capture(out_mutant[98]), .sv_valid(out_mutant[99]), .sv_last(out_mutant[100]),
    .sv_rank(out_mutant[104:101]), .sv_pair(out_mutant[112:105])
  );

  // ---------------------------------------------------------------------------
  // Outputs equal in every cycle after the first reset
  // ---------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (out_frozen == out_mutant);
    end
  end

  // ---------------------------------------------------------------------------
  // Relation that makes the output check inductive
  // ---------------------------------------------------------------------------

  // An idle sequencer holds no candidate, pass or word. Both copies hold the
  // same state, apart from given while idle, which only the mutant of the
  // given clear may change.
  `define SAME(name) assert (u_frozen.name == u_mutant.name);

  always_comb begin
    if (started) begin
      assert (busy || (u_frozen.slot_state[0] == 2'd0 && u_frozen.slot_state[1] == 2'd0
                       && !u_frozen.preload_full && !u_frozen.pass_active && !u_frozen.fetch_wait
                       && !u_frozen.hs_rd_en && !u_frozen.out_valid && !u_frozen.done));
      assert (!busy || u_frozen.given == u_mutant.given);
`ifndef GIVEN_CHANGED
      `SAME(given)
`endif
      `SAME(count) `SAME(sweep_count) `SAME(pairs) `SAME(fetch_rank) `SAME(fetch_wait)
      `SAME(preload_full) `SAME(preload_rank) `SAME(preload_pair) `SAME(owner)
      `SAME(slot_state[0]) `SAME(slot_state[1]) `SAME(slot_rank[0]) `SAME(slot_rank[1])
      `SAME(slot_pair[0]) `SAME(slot_pair[1]) `SAME(slot_sweep[0]) `SAME(slot_sweep[1])
      `SAME(slot_round[0]) `SAME(slot_round[1]) `SAME(slot_half[0]) `SAME(slot_half[1])
      `SAME(a_busy[0]) `SAME(a_busy[1]) `SAME(v_busy[0]) `SAME(v_busy[1])
      `SAME(op_0) `SAME(op_8) `SAME(op_16) `SAME(op_24) `SAME(op_32)
      `SAME(pass_active) `SAME(pass_output) `SAME(pass_count) `SAME(pass_load) `SAME(pass_rank)
      `SAME(pass_pair) `SAME(out_valid) `SAME(out_last)
    end
  end

endmodule
