// ===========================================================================
// standins.sv : behavioral front end and SVD for the control bench
// ===========================================================================

// ============================================================================
// FIFO stand-in
// ============================================================================

module bft_fifo (
  input  logic        clk_wr,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        clk_rd,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_overflow,
  output logic [15:0] rd_drops,
  input  logic        scan_en
);

  int unsigned chain;

  // The chain number comes from the instance path, g_fifo[N].
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        chain = 32'(path[i + 1] - "0");
      end
    end
  end

  assign rd_valid = 1'b0;
  assign rd_data  = '0;

  always_ff @(posedge clk_rd) begin
    if (rd_rst) begin
      rd_overflow <= 1'b0;
      rd_drops    <= '0;
    end else begin
      rd_overflow <= bench_pkg::inject_overflow[chain[1:0]];
      rd_drops    <= {15'd0, bench_pkg::inject_overflow[chain[1:0]]};
    end
  end

endmodule

// ============================================================================
// Correlator stand-in
// ============================================================================

module bft_corr #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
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
  output logic         drain_flush,
  input  logic         scan_en
);

  assign drain_ready = 1'b0;
  assign drain_pair  = '0;
  assign drain_last  = 1'b0;
  assign drain_data  = '0;

  // Aborts follow their cause by one cycle, and one that would meet a start
  // is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      field_active <= 1'b0;
      field_abort  <= 1'b0;
      drain_flush  <= 1'b0;
    end else begin
      field_abort <= 1'b0;
      drain_flush <= field_start;
      if (field_start) begin
        bench_pkg::flush_starts     <= 1'b1;
        field_active                <= 1'b1;
        bench_pkg::field_count      <= bench_pkg::field_count + 1;
        bench_pkg::field_pairs_seen <= field_pairs;
        bench_pkg::field_delay_seen <= field_delay;
      end else if (field_active && (sample_rst || overflow != 4'd0 || bench_pkg::inject_abort)) begin
        bench_pkg::flush_starts <= 1'b0;
        field_active <= 1'b0;
        field_abort  <= 1'b1;
        drain_flush  <= 1'b1;
      end else if (drain_done) begin
        field_active <= 1'b0;
      end
    end
  end

endmodule

// ============================================================================
// Tap select stand-in
// ============================================================================

module bft_tapsel #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         drain_ready,
  input  logic [7:0]   drain_pair,
  input  logic         drain_last,
  output logic [2:0]   drain_tap,
  output logic         drain_shift,
  input  logic [135:0] drain_data,
  output logic         drain_release,
  output logic         drain_done,
  input  logic         drain_flush,
  input  logic [1:0]   scale,
  output logic         mat_valid,
  output logic [7:0]   mat_pair,
  output logic [511:0] mat_data,
  output logic [31:0]  mat_norm,
  output logic         field_done,
  input  logic         scan_en
);

  int unsigned next_pair;
  int unsigned countdown;
  bit          running;
  bit          final_matrix;

  assign drain_tap     = '0;
  assign drain_shift   = 1'b0;
  assign drain_release = 1'b0;
  assign drain_done    = field_done;

  // Matrices follow the corr stand-in's field, one every matrix_gap cycles.
  // The flush of a start begins a sequence and the flush of an abort ends it.
  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      mat_valid  <= 1'b0;
      field_done <= 1'b0;
    end else begin
      mat_valid  <= 1'b0;
      field_done <= mat_valid && final_matrix && !drain_flush;
      if (drain_flush) begin
        running   <= bench_pkg::flush_starts;
        next_pair <= 0;
        countdown <= bench_pkg::matrix_gap;
      end else if (running && countdown > 0) begin
        countdown <= countdown - 1;
      end else if (running) begin
        mat_valid <= 1'b1;
        mat_pair  <= 8'(next_pair);
        mat_data  <= bench_pkg::matrix_value(bench_pkg::field_count, next_pair);
        mat_norm  <= 32'(bench_pkg::norm_of_pair[next_pair]);
        bench_pkg::field_of_pair[next_pair] <= bench_pkg::field_count;
        bench_pkg::scale_of_field[bench_pkg::field_count % 1024] <= 32'(scale);
        bench_pkg::matrices_written <= bench_pkg::matrices_written + 1;
        countdown <= bench_pkg::matrix_gap;
        next_pair <= next_pair + 1;
        final_matrix <= next_pair + 1 == bench_pkg::field_pairs_seen;
        if (next_pair + 1 == bench_pkg::field_pairs_seen) begin
          running <= 1'b0;
        end
      end
    end
  end

endmodule

// ============================================================================
// SVD stand-in
// ============================================================================

module bft_svd (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   cand_count,
  input  logic [127:0] cand_pair,
  input  logic [2:0]   sweeps,
  output logic         hs_rd_en,
  output logic [7:0]   hs_rd_pair,
  input  logic [511:0] hs_rd_data,
  output logic         loaded_last,
  output logic         busy,
  output logic         done,
  input  logic         vs_wr_allow,
  output logic         vs_wr_en,
  output logic         vs_wr_sel,
  output logic [6:0]   vs_wr_addr,
  output logic [63:0]  vs_wr_data,
  output logic         sv_valid,
  output logic         sv_last,
  output logic [3:0]   sv_rank,
  output logic [7:0]   sv_pair,
  output logic [127:0] sv_value,
  input  logic         scan_en
);

  typedef enum int {IDLE, LOAD, WORK, VECTORS, FINISH} state_t;

  state_t      state;
  int unsigned count;
  int unsigned pairs [16];
  int unsigned index;
  int unsigned wait_cycles;
  int unsigned word;
  int unsigned refinement;
  bit          check_pending;
  int unsigned check_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      busy          <= 1'b0;
      hs_rd_en      <= 1'b0;
      loaded_last   <= 1'b0;
      done          <= 1'b0;
      vs_wr_en      <= 1'b0;
      sv_valid      <= 1'b0;
      sv_last       <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      hs_rd_en      <= 1'b0;
      loaded_last   <= 1'b0;
      done          <= 1'b0;
      vs_wr_en      <= 1'b0;
      sv_valid      <= 1'b0;
      sv_last       <= 1'b0;
      check_pending <= hs_rd_en;
      check_pair    <= 32'(hs_rd_pair);

      if (bench_pkg::bench_ready && check_pending
          && hs_rd_data != bench_pkg::matrix_value(bench_pkg::field_of_pair[check_pair], check_pair)) begin
        bench_pkg::load_errors <= bench_pkg::load_errors + 1;
        $display("SVD stand-in: pair %0d read 0x%0h, expected field %0d", check_pair,
                 hs_rd_data[31:0], bench_pkg::field_of_pair[check_pair]);
      end
      if (vs_wr_en && !vs_wr_allow) begin
        bench_pkg::write_violations <= bench_pkg::write_violations + 1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            count      <= 32'(cand_count);
            refinement <= bench_pkg::refine_count + 1;
            for (int rank = 0; rank < 16; rank++) begin
              pairs[rank]                   <= 32'(cand_pair[8*rank +: 8]);
              bench_pkg::copied_pair[rank] <= 32'(cand_pair[8*rank +: 8]);
            end
            bench_pkg::copied_count  <= 32'(cand_count);
            bench_pkg::copied_sweeps <= 32'(sweeps);
            bench_pkg::refine_count  <= bench_pkg::refine_count + 1;
            busy        <= 1'b1;
            index       <= 0;
            wait_cycles <= 0;
            state       <= LOAD;
          end
        end
        LOAD: begin
          if (wait_cycles > 0) begin
            wait_cycles <= wait_cycles - 1;
          end else if (index < count * bench_pkg::load_repeat) begin
            hs_rd_en    <= 1'b1;
            hs_rd_pair  <= 8'(pairs[index / bench_pkg::load_repeat]);
            index       <= index + 1;
            wait_cycles <= bench_pkg::load_gap;
          end else begin
            loaded_last <= 1'b1;
            wait_cycles <= bench_pkg::work_cycles;
            index       <= 0;
            word        <= 0;
            state       <= WORK;
          end
        end
        WORK: begin
          if (wait_cycles > 0) begin
            wait_cycles <= wait_cycles - 1;
          end else begin
            state <= VECTORS;
          end
        end
        VECTORS: begin
          if (vs_wr_allow) begin
            vs_wr_en   <= 1'b1;
            vs_wr_sel  <= word[3];
            vs_wr_addr <= 7'(8 * index + word[2:0]);
            vs_wr_data <= bench_pkg::vector_word(refinement, index, word[3], word[2:0]);
            bench_pkg::vector_writes <= bench_pkg::vector_writes + 1;
            if (word == 15) begin
              sv_valid <= 1'b1;
              sv_last  <= index + 1 == count;
              sv_rank  <= 4'(index);
              sv_pair  <= 8'(pairs[index]);
              for (int column = 0; column < 4; column++) begin
                sv_value[32*column +: 32] <= bench_pkg::singular_value(refinement, index, column);
              end
              word  <= 0;
              index <= index + 1;
              if (index + 1 == count) begin
                state <= FINISH;
              end
            end else begin
              word <= word + 1;
            end
          end
        end
        default: begin
          done  <= 1'b1;
          busy  <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

// ============================================================================
// Capacity stand-in
// ============================================================================

module bft_cap (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [3:0]   snr,
  input  logic         sv_valid,
  input  logic         sv_last,
  input  logic [3:0]   sv_rank,
  input  logic [7:0]   sv_pair,
  input  logic [127:0] sv_value,
  output logic         win_valid,
  output logic [3:0]   win_rank,
  output logic [7:0]   win_pair,
  output logic [31:0]  win_score,
  output logic [127:0] win_value
);

  logic [3:0] snr_copy;
  bit         have_best;
  logic [31:0] score;

  assign score = bench_pkg::score_of(sv_value, snr_copy);

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      have_best <= 1'b0;
    end else begin
      win_valid <= sv_valid && sv_last;
      if (start) begin
        snr_copy              <= snr;
        have_best             <= 1'b0;
        bench_pkg::copied_snr <= 32'(snr);
      end else if (sv_valid) begin
        if (!have_best || score > win_score) begin
          have_best <= 1'b1;
          win_rank  <= sv_rank;
          win_pair  <= sv_pair;
          win_score <= score;
          win_value <= sv_value;
        end
      end
    end
  end

endmodule
