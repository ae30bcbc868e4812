// ============================================================================
// bft_svd_seq.sv : issue, changeover and result control of the SVD
// ============================================================================

module bft_svd_seq (
  input  logic         clk,
  input  logic         rst,

  // refinement
  input  logic         start,
  input  logic [4:0]   cand_count,
  input  logic [127:0] cand_pair,
  input  logic [2:0]   sweeps,
  output logic         busy,
  output logic         done,

  // matrix store and preload
  output logic         hs_rd_en,
  output logic [7:0]   hs_rd_pair,
  output logic         loaded_last,
  output logic         preload_capture,
  output logic         preload_shift,

  // rotation pipeline
  output logic [38:1]  stage,
  output logic         norm,
  output logic         read_active,
  output logic         read_slot,
  output logic [1:0]   read_p,
  output logic [1:0]   read_q,
  output logic         apply_active,
  output logic         apply_slot,
  output logic         apply_v,
  output logic [1:0]   apply_p,
  output logic [1:0]   apply_q,
  output logic         apply_scale,
  output logic         write_active,
  output logic         write_slot,
  output logic         write_v,
  output logic [1:0]   write_p,
  output logic [1:0]   write_q,
  output logic         sigma_write,
  output logic         sigma_slot,
  output logic [1:0]   sigma_column,

  // changeover passes
  output logic         pass_slot,
  output logic         pass_word,
  output logic         pass_v,
  output logic         pass_high,
  output logic         pass_shift_a,
  output logic         pass_shift_v,
  output logic         fill_start,
  output logic         fill_slot,
  output logic         fill_end,
  output logic [1:0]   identity_row,

  // vector store and results
  input  logic         vs_wr_allow,
  output logic         vs_wr_en,
  output logic         vs_wr_sel,
  output logic [6:0]   vs_wr_addr,
  output logic         sv_capture,
  output logic         sv_valid,
  output logic         sv_last,
  output logic [3:0]   sv_rank,
  output logic [7:0]   sv_pair
);

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_RUN,
    SLOT_DRAIN,
    SLOT_PASS
  } slot_state_t;

  typedef struct packed {
    logic       slot;
    logic       norm;
    logic [1:0] p;
    logic [1:0] q;
  } op_t;

  // ==========================================================================
  // Refinement state
  // ==========================================================================

  logic [4:0]   count;
  logic [2:0]   sweep_count;
  logic [127:0] pairs;
  logic [4:0]   fetch_rank;
  logic         fetch_wait;
  logic         preload_full;
  logic [3:0]   preload_rank;
  logic [7:0]   preload_pair;
  logic [4:0]   given;

  slot_state_t  slot_state [2];
  logic [3:0]   slot_rank [2];
  logic [7:0]   slot_pair [2];
  logic [2:0]   slot_sweep [2];
  logic [1:0]   slot_round [2];
  logic         slot_half [2];
  logic [3:0]   a_busy [2];
  logic [3:0]   v_busy [2];
  logic         owner;

  // ==========================================================================
  // Next operation of each slot
  // ==========================================================================

  function automatic logic [3:0] pair_columns(input logic last, input logic [1:0] round, input logic half);
    if (last || round == 2'd0) begin
      pair_columns = half ? {2'd3, 2'd2} : {2'd1, 2'd0};
    end else if (round == 2'd1) begin
      pair_columns = half ? {2'd3, 2'd1} : {2'd2, 2'd0};
    end else begin
      pair_columns = half ? {2'd2, 2'd1} : {2'd3, 2'd0};
    end
  endfunction

  op_t  next_op [2];
  logic ready [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_next
    logic [3:0] columns;

    assign columns            = pair_columns(slot_sweep[slot] == sweep_count, slot_round[slot], slot_half[slot]);
    assign next_op[slot].slot = 1'(slot);
    assign next_op[slot].norm = slot_sweep[slot] == sweep_count;
    assign next_op[slot].p    = columns[1:0];
    assign next_op[slot].q    = columns[3:2];
    assign ready[slot]        = slot_state[slot] == SLOT_RUN
                              && !a_busy[slot][columns[1:0]]
                              && !a_busy[slot][columns[3:2]];
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // One issue in any 8 cycles, so the apply unit is free and every held
  // value in the pipeline survives until it is used.
  logic issue;
  logic issue_slot;
  op_t  issue_op;

  assign issue      = ~|stage[7:1] && (ready[owner] || ready[~owner]);
  assign issue_slot = ready[owner] ? owner : ~owner;
  assign issue_op   = next_op[issue_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[37:1], issue};
    end
  end

  // operation of each offset, copied every 8 offsets
  op_t op_0;
  op_t op_8;
  op_t op_16;
  op_t op_24;
  op_t op_32;

  always_ff @(posedge clk) begin
    if (issue) begin
      op_0 <= issue_op;
    end
    if (stage[8]) begin
      op_8 <= op_0;
    end
    if (stage[16]) begin
      op_16 <= op_8;
    end
    if (stage[24]) begin
      op_24 <= op_16;
    end
    if (stage[32]) begin
      op_32 <= op_24;
    end
  end

  // ==========================================================================
  // Pipeline steps
  // ==========================================================================

  op_t read_op;

  assign read_op     = issue ? issue_op : op_0;
  assign read_active = issue | (|stage[3:1]);
  assign read_slot   = read_op.slot;
  assign read_p      = read_op.p;
  assign read_q      = read_op.q;

  assign norm = op_0.norm;

  // The apply, write and singular value controls are decoded one offset
  // ahead and registered, so that the wide selects they drive start at a
  // register.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_active <= 1'b0;
      apply_v      <= 1'b0;
      write_active <= 1'b0;
      write_v      <= 1'b0;
      sigma_write  <= 1'b0;
    end else begin
      apply_active <= |stage[32:25];
      apply_v      <= |stage[32:29];
      write_active <= |stage[37:30];
      write_v      <= |stage[37:34];
      sigma_write  <= (stage[19] & op_16.norm) | (stage[26] & op_24.norm);
    end
  end

  always_ff @(posedge clk) begin
    apply_slot   <= op_24.slot;
    apply_p      <= op_24.p;
    apply_q      <= op_24.q;
    apply_scale  <= (|stage[28:25]) & op_24.norm;
    write_slot   <= (|stage[32:30]) ? op_24.slot : op_32.slot;
    write_p      <= (|stage[32:30]) ? op_24.p : op_32.p;
    write_q      <= (|stage[32:30]) ? op_24.q : op_32.q;
    sigma_slot   <= stage[19] ? op_16.slot : op_24.slot;
    sigma_column <= stage[19] ? op_16.p : op_24.q;
  end

  // ==========================================================================
  // Changeover passes
  // ==========================================================================

  logic       pass_active;
  logic       pass_output;
  logic [3:0] pass_count;
  logic       pass_load;
  logic [3:0] pass_rank;
  logic [7:0] pass_pair;

  logic       out_valid;
  logic       out_last;
  logic       out_free;
  logic       none_left;
  logic       pass_start;
  logic       pass_start_slot;
  logic       pass_step;
  logic       pass_end;
  logic       drained [2];
  logic       wants_pass [2];

  assign out_free  = !out_valid || vs_wr_allow;
  assign none_left = fetch_rank == count && !fetch_wait && !hs_rd_en && !preload_full;

  for (genvar slot = 0; slot < 2; slot++) begin : g_pass
    assign drained[slot]    = slot_state[slot] == SLOT_DRAIN && a_busy[slot] == 4'd0 && v_busy[slot] == 4'd0;
    assign wants_pass[slot] = (drained[slot] && (preload_full || none_left))
                            || (slot_state[slot] == SLOT_EMPTY && preload_full);
  end

  assign pass_start      = busy && !pass_active && (wants_pass[0] || wants_pass[1]);
  assign pass_start_slot = !wants_pass[0];

  // A pass with results sends 16 words and shifts at every second one. A
  // pass into an empty slot only loads, one row a cycle.
  assign pass_step    = pass_active && (!pass_output || out_free);
  assign pass_end     = pass_step && pass_count == (pass_output ? 4'd15 : 4'd3);
  assign pass_word    = pass_step && pass_output;
  assign pass_v       = pass_count[3];
  assign pass_high    = pass_count[0];
  assign pass_shift_a = pass_step && (pass_output ? (!pass_count[3] && pass_count[0]) : 1'b1);
  assign pass_shift_v = pass_step && (pass_output ? (pass_count[3] && pass_count[0]) : 1'b1);
  assign identity_row = pass_output ? pass_count[2:1] : pass_count[1:0];
  assign preload_shift = pass_shift_a && pass_load;
  assign fill_start    = pass_start && preload_full;
  assign fill_slot     = pass_start_slot;
  assign fill_end      = pass_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end else if (pass_end) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_slot   <= pass_start_slot;
      pass_output <= slot_state[pass_start_slot] != SLOT_EMPTY;
      pass_load   <= preload_full;
      pass_rank   <= slot_rank[pass_start_slot];
      pass_pair   <= slot_pair[pass_start_slot];
      pass_count  <= 4'd0;
    end else if (pass_step) begin
      pass_count <= pass_count + 4'd1;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic issue_last;

  assign issue_last = issue_op.norm && slot_half[issue_slot];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic issued;
    logic passed;
    logic [3:0] issue_columns;
    logic [3:0] a_clear;
    logic [3:0] v_clear;

    assign issued        = issue && issue_slot == 1'(slot);
    assign passed        = pass_end && pass_slot == 1'(slot);
    assign issue_columns = issued ? (4'(1) << issue_op.p) | (4'(1) << issue_op.q) : 4'd0;
    assign a_clear       = (stage[34] && op_32.slot == 1'(slot)) ? (4'(1) << op_32.p) | (4'(1) << op_32.q) : 4'd0;
    assign v_clear       = (stage[38] && op_32.slot == 1'(slot)) ? (4'(1) << op_32.p) | (4'(1) << op_32.q) : 4'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_state[slot] <= SLOT_EMPTY;
        a_busy[slot]     <= 4'd0;
        v_busy[slot]     <= 4'd0;
      end else begin
        a_busy[slot] <= (a_busy[slot] & ~a_clear) | issue_columns;
        v_busy[slot] <= (v_busy[slot] & ~v_clear) | issue_columns;
        if (start && !busy) begin
          slot_state[slot] <= SLOT_EMPTY;
        end else if (issued && issue_last) begin
          slot_state[slot] <= SLOT_DRAIN;
        end else if (pass_start && pass_start_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_PASS;
        end else if (passed) begin
          slot_state[slot] <= pass_load ? SLOT_RUN : SLOT_EMPTY;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (passed) begin
        slot_rank[slot]  <= preload_rank;
        slot_pair[slot]  <= preload_pair;
        slot_sweep[slot] <= 3'd0;
        slot_round[slot] <= 2'd0;
        slot_half[slot]  <= 1'b0;
      end else if (issued) begin
        slot_half[slot] <= ~slot_half[slot];
        if (slot_half[slot]) begin
          slot_round[slot] <= (slot_round[slot] == 2'd2) ? 2'd0 : slot_round[slot] + 2'd1;
          if (slot_round[slot] == 2'd2) begin
            slot_sweep[slot] <= slot_sweep[slot] + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= 1'b0;
    end else if (start && !busy) begin
      owner <= 1'b0;
    end else if (issue) begin
      owner <= slot_half[issue_slot] ? ~issue_slot : issue_slot;
    end
  end

  // ==========================================================================
  // Refinement, fetch and preload
  // ==========================================================================

  logic fetch;

  assign fetch           = busy && !preload_full && !fetch_wait && !hs_rd_en && fetch_rank < count;
  assign preload_capture = fetch_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      hs_rd_en     <= 1'b0;
      fetch_wait   <= 1'b0;
      preload_full <= 1'b0;
      loaded_last  <= 1'b0;
    end else begin
      hs_rd_en    <= fetch;
      fetch_wait  <= hs_rd_en;
      loaded_last <= fetch_wait && fetch_rank == count - 5'd1;
      done        <= busy && !done && given == count && slot_state[0] == SLOT_EMPTY
                  && slot_state[1] == SLOT_EMPTY && !pass_active && !out_valid && !sv_valid
                  && none_left;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (fetch_wait) begin
        preload_full <= 1'b1;
      end else if (pass_end && pass_load) begin
        preload_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      count       <= cand_count > 5'd16 ? 5'd16 : cand_count;
      sweep_count <= sweeps == 3'd0 ? 3'd1 : (sweeps > 3'd4 ? 3'd4 : sweeps);
      pairs       <= cand_pair;
      fetch_rank  <= 5'd0;
    end else if (fetch_wait) begin
      fetch_rank <= fetch_rank + 5'd1;
    end
    if (fetch) begin
      hs_rd_pair <= pairs[8*fetch_rank[3:0] +: 8];
    end
    if (fetch_wait) begin
      preload_rank <= fetch_rank[3:0];
      preload_pair <= hs_rd_pair;
    end
  end

  // ==========================================================================
  // Output register and results
  // ==========================================================================

  logic written;

  assign vs_wr_en   = out_valid && vs_wr_allow;
  assign written    = vs_wr_en && out_last;
  assign sv_capture = pass_end && pass_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (pass_word) begin
      out_valid <= 1'b1;
    end else if (vs_wr_allow) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_word) begin
      out_last   <= pass_count == 4'd15;
      vs_wr_sel  <= pass_count[3];
      vs_wr_addr <= {pass_rank[3:0], pass_count[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (sv_capture) begin
      sv_rank <= pass_rank;
      sv_pair <= pass_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sv_valid <= 1'b0;
      given    <= 5'd0;
    end else begin
      sv_valid <= written;
      if (start && !busy) begin
        given <= 5'd0;
      end else if (written) begin
        given <= given + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sv_last <= 1'b0;
    end else if (written) begin
      sv_last <= given == count - 5'd1;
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

  // The busy flags gate the issue. These checks use the operations that the
  // pipeline holds instead: a read of a column while an operation in flight
  // has still to write it back fails (review finding R2).
  function automatic logic touches(input op_t op, input logic slot, input logic [1:0] column);
    touches = op.slot == slot && (op.p == column || op.q == column);
  endfunction

  function automatic logic a_pending(input logic slot, input logic [1:0] column);
    a_pending = (stage[8] && touches(op_0, slot, column))
             || (|stage[16:9] && touches(op_8, slot, column))
             || (|stage[24:17] && touches(op_16, slot, column))
             || (|stage[32:25] && touches(op_24, slot, column))
             || (|stage[34:33] && touches(op_32, slot, column));
  endfunction

  function automatic logic in_flight(input logic slot);
    in_flight = (|stage[8:1] && op_0.slot == slot)
             || (|stage[16:9] && op_8.slot == slot)
             || (|stage[24:17] && op_16.slot == slot)
             || (|stage[32:25] && op_24.slot == slot)
             || (|stage[38:33] && op_32.slot == slot);
  endfunction

  logic a_read_early;
  logic v_read_early;
  logic pass_read_early;

  // always_comb, so the functions' reads of stage and op_* wake the checks
  always_comb begin
    a_read_early    = issue && (a_pending(issue_slot, issue_op.p) || a_pending(issue_slot, issue_op.q));
    v_read_early    = stage[30] && |stage[38:31]
                   && (touches(op_32, op_24.slot, op_24.p) || touches(op_32, op_24.slot, op_24.q));
    pass_read_early = pass_step && in_flight(pass_slot);
  end

  read_after_write_back : assert property (@(posedge clk) disable iff (rst || !checks_on) !a_read_early);
  v_read_after_write_back : assert property (@(posedge clk) disable iff (rst || !checks_on) !v_read_early);
  pass_after_write_back : assert property (@(posedge clk) disable iff (rst || !checks_on) !pass_read_early);
  issue_spacing : assert property (@(posedge clk) disable iff (rst || !checks_on) issue |-> ~|stage[7:1]);

endmodule
