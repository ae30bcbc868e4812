// ===========================================================================
// bench_pkg.sv : shared state of the control bench and its stand-ins
// ===========================================================================

package bench_pkg;

  bit          bench_ready = 0;        // the first resets are over

  // ==========================================================================
  // Front end stand-ins
  // ==========================================================================

  int unsigned field_count = 0;            // field_start pulses seen
  int unsigned field_pairs_seen = 0;
  int unsigned field_delay_seen = 0;
  int unsigned matrix_gap = 40;        // cycles between matrices
  bit          flush_starts = 0;           // the last drain_flush began a field
  bit          inject_abort = 0;           // one cycle, aborts the active field
  bit [3:0]    inject_overflow = 0;        // one cycle of rd_overflow pulses
  int unsigned norm_of_pair [256];     // norms of the next field
  int unsigned field_of_pair [256];    // field that last wrote each pair
  int unsigned scale_of_field [1024];
  int unsigned matrices_written = 0;

  // ==========================================================================
  // SVD stand-ins
  // ==========================================================================

  int unsigned refine_count = 0;           // start pulses seen
  int unsigned load_gap = 3;           // cycles between candidate reads
  int unsigned load_repeat = 1;        // reads of each candidate
  int unsigned work_cycles = 100;      // cycles from the last load to vectors
  int unsigned copied_count = 0;
  int unsigned copied_pair [16];
  int unsigned copied_sweeps = 0;
  int unsigned copied_snr = 0;
  int unsigned load_errors = 0;
  int unsigned write_violations = 0;
  int unsigned vector_writes = 0;

  // ==========================================================================
  // Reference values
  // ==========================================================================

  function automatic logic [31:0] entry_value(int unsigned field, int unsigned pair,
                                              int unsigned entry);
    return {8'(field), 8'(pair), 8'(entry), 8'(field * 7 + pair * 3 + entry)};
  endfunction

  function automatic logic [511:0] matrix_value(int unsigned field, int unsigned pair);
    logic [511:0] matrix;
    for (int entry = 0; entry < 16; entry++) begin
      matrix[32*entry +: 32] = entry_value(field, pair, entry);
    end
    return matrix;
  endfunction

  function automatic logic [63:0] vector_word(int unsigned refinement, int unsigned rank,
                                              int unsigned sel, int unsigned word);
    return {8'hA5, 8'(refinement), 8'(rank), 8'(sel), 8'(word), 24'(refinement * 131 + rank * 17 + word)};
  endfunction

  // Singular values chosen so that the winner moves between ranks.
  function automatic logic [31:0] singular_value(int unsigned refinement, int unsigned rank,
                                                 int unsigned column);
    return 32'((((refinement * 37 + rank * 11) % 23) << 8) + column);
  endfunction

  function automatic logic [31:0] score_of(logic [127:0] values, logic [3:0] snr);
    return values[31:0] + values[63:32] + values[95:64] + values[127:96] + 32'(snr);
  endfunction

endpackage
