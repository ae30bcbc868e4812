// ===========================================================================
// apply_sat_seq.sv : rotations of a slot between two loads
// ===========================================================================

module apply_sat_seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   cand_count,
  input  logic [127:0] cand_pair,
  input  logic [2:0]   sweeps,
  input  logic         vs_wr_allow
);

  bft_svd_seq u_seq (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .cand_count      (cand_count),
    .cand_pair       (cand_pair),
    .sweeps          (sweeps),
    .busy            (),
    .done            (),
    .hs_rd_en        (),
    .hs_rd_pair      (),
    .loaded_last     (),
    .preload_capture (),
    .preload_shift   (),
    .stage           (),
    .norm            (),
    .read_active     (),
    .read_slot       (),
    .read_p          (),
    .read_q          (),
    .apply_active    (),
    .apply_slot      (),
    .apply_v         (),
    .apply_p         (),
    .apply_q         (),
    .apply_scale     (),
    .write_active    (),
    .write_slot      (),
    .write_v         (),
    .write_p         (),
    .write_q         (),
    .sigma_write     (),
    .sigma_slot      (),
    .sigma_column    (),
    .pass_slot       (),
    .pass_word       (),
    .pass_v          (),
    .pass_high       (),
    .pass_shift_a    (),
    .pass_shift_v    (),
    .fill_start      (),
    .fill_slot       (),
    .fill_end        (),
    .identity_row    (),
    .vs_wr_allow     (vs_wr_allow),
    .vs_wr_en        (),
    .vs_wr_sel       (),
    .vs_wr_addr      (),
    .sv_capture      (),
    .sv_valid        (),
    .sv_last         (),
    .sv_rank         (),
    .sv_pair         ()
  );

  // ---------------------------------------------------------------------------
  // Rotation count
  // ---------------------------------------------------------------------------

  // A slot's columns are replaced at the end of its pass. Rotations are the
  // operations issued to it after that or a reset, normalizations not
  // counted. EMPTY and RUN follow the order of the sequencer's slot states.
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] RUN   = 2'd1;

  logic [5:0] rotations [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_count
    logic loaded;
    logic rotated;
    logic running;

    assign loaded  = u_seq.pass_end && u_seq.pass_slot == 1'(slot);
    assign rotated = u_seq.issue && u_seq.issue_slot == 1'(slot) && !u_seq.issue_op.norm;
    assign running = u_seq.slot_state[slot] == RUN;

    always_ff @(posedge clk) begin
      if (rst || loaded) begin
        rotations[slot] <= 6'd0;
      end else if (rotated) begin
        rotations[slot] <= rotations[slot] + 6'd1;
      end
    end

    always_comb begin
      if (!rst) begin
        assert (rotations[slot] <= 6'd`ROTATIONS);

        // induction strengthening: the slot's position in its sweeps
        assert (u_seq.slot_state[slot] == EMPTY || u_seq.busy);
        if (running) begin
          assert (u_seq.slot_sweep[slot] <= u_seq.sweep_count && u_seq.slot_round[slot] <= 2'd2);
          if (u_seq.slot_sweep[slot] < u_seq.sweep_count) begin
            assert (rotations[slot] == 6 * u_seq.slot_sweep[slot] + 2 * u_seq.slot_round[slot]
                                       + u_seq.slot_half[slot]);
          end else begin
            assert (rotations[slot] == 6 * u_seq.sweep_count);
          end
        end
      end
    end
  end

  always_comb begin
    if (!rst) begin
      assert (!u_seq.pass_active || u_seq.busy);
      if (u_seq.busy) begin
        assert (u_seq.sweep_count >= 3'd1 && u_seq.sweep_count <= 3'd4);
      end
    end
  end

`ifdef COVER
  // the count is live: slot 0 reaches its second rotation
  always_comb begin
    if (!rst) begin
      cover (rotations[0] == 6'd2);
    end
  end
`endif

endmodule
