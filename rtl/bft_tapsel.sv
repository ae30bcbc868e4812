// ===========================================================================
// bft_tapsel.sv : tap choice, scaling and norm of each subfield
// ===========================================================================

module bft_tapsel #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   scale,

  input  logic         drain_ready,
  input  logic [7:0]   drain_pair,
  input  logic         drain_last,
  output logic [2:0]   drain_tap,
  output logic         drain_shift,
  input  logic [135:0] drain_data,
  output logic         drain_release,
  output logic         drain_done,
  input  logic         drain_flush,

  output logic         mat_valid,
  output logic [7:0]   mat_pair,
  output logic [511:0] mat_data,
  output logic [31:0]  mat_norm,
  output logic         field_done
);

  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    WAIT,
    LOAD,
    FINISH
  } state_t;

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------

  // SCAN reads every tap for its energy, LOAD reads the chosen tap again into
  // the output register. The banks are released with the last LOAD shift.

  state_t     state;
  logic [1:0] issue_step;
  logic       issue_load;
  logic       last_issue;
  logic [1:0] shift;
  logic       pair_last;
  logic       chosen;
  logic [2:0] chosen_tap;
  logic       out_done;

  assign last_issue = drain_shift & (issue_step == 2'd3);

  always_ff @(posedge clk) begin
    if (rst | drain_flush) begin
      state         <= IDLE;
      drain_shift   <= 1'b0;
      drain_tap     <= '0;
      issue_step    <= '0;
      issue_load    <= 1'b0;
      drain_release <= 1'b0;
    end else begin
      drain_release <= 1'b0;
      case (state)
        IDLE: begin
          if (drain_ready) begin
            state       <= SCAN;
            drain_shift <= 1'b1;
            drain_tap   <= '0;
            issue_step  <= '0;
            issue_load  <= 1'b0;
          end
        end
        SCAN: begin
          issue_step <= issue_step + 2'd1;
          if (last_issue) begin
            if (drain_tap == LAST_TAP) begin
              state       <= WAIT;
              drain_shift <= 1'b0;
            end else begin
              drain_tap <= drain_tap + 3'd1;
            end
          end
        end
        WAIT: begin
          if (chosen) begin
            state         <= LOAD;
            drain_shift   <= 1'b1;
            drain_tap     <= chosen_tap;
            issue_step    <= '0;
            issue_load    <= 1'b1;
          end
        end
        LOAD: begin
          issue_step <= issue_step + 2'd1;
          if (issue_step == 2'd2) begin
            drain_release <= 1'b1;
          end
          if (last_issue) begin
            state       <= FINISH;
            drain_shift <= 1'b0;
          end
        end
        FINISH: begin
          if (out_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pair, last flag and scale of the subfield in drain
  always_ff @(posedge clk) begin
    if (rst) begin
      mat_pair  <= '0;
      pair_last <= 1'b0;
      shift     <= '0;
    end else if ((state == IDLE) & drain_ready & ~drain_flush) begin
      mat_pair  <= drain_pair;
      pair_last <= drain_last;
      shift     <= scale;
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling
  // ---------------------------------------------------------------------------

  logic       data_valid;
  logic       data_load;
  logic [2:0] data_tap;
  logic [1:0] data_step;

  always_ff @(posedge clk) begin
    if (rst | drain_flush) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= drain_shift;
    end
  end

  always_ff @(posedge clk) begin
    data_load <= issue_load;
    data_tap  <= drain_tap;
    data_step <= issue_step;
  end

  logic signed [13:0] scaled [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [16:0] value;
      logic signed [16:0] shifted;
      value   = drain_data[17 * c +: 17];
      shifted = value >>> shift;
      if (shifted > 17'sd8191) begin
        scaled[c] = 14'sd8191;
      end else if (shifted < -17'sd8191) begin
        scaled[c] = -14'sd8191;
      end else begin
        scaled[c] = shifted[13:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Energy
  // ---------------------------------------------------------------------------

  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic [2:0]         square_tap;
  logic signed [13:0] square_in [8];

  always_ff @(posedge clk) begin
    if (rst | drain_flush) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= data_valid & ~data_load;
    end
  end

  always_ff @(posedge clk) begin
    square_first <= data_step == 2'd0;
    square_last  <= data_step == 2'd3;
    square_tap   <= data_tap;
  end

  logic square_gclk;

  bft_clock_gate u_square_gate (.clk(clk), .enable(data_valid & ~data_load), .scan_en(scan_en), .gclk(square_gclk));

  always_ff @(posedge square_gclk) begin
    square_in <= scaled;
  end

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [2:0]  sum_tap;
  logic [26:0] entry_energy [4];
  logic [26:0] entry_square [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [25:0] square_i;
      logic [25:0] square_q;
      square_i        = 26'(square_in[2 * r] * square_in[2 * r]);
      square_q        = 26'(square_in[2 * r + 1] * square_in[2 * r + 1]);
      entry_square[r] = 27'(square_i) + 27'(square_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | drain_flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= square_first;
    sum_last  <= square_last;
    sum_tap   <= square_tap;
  end

  logic sum_gclk;

  bft_clock_gate u_sum_gate (.clk(clk), .enable(square_valid), .scan_en(scan_en), .gclk(sum_gclk));

  always_ff @(posedge sum_gclk) begin
    entry_energy <= entry_square;
  end

  logic        energy_valid;
  logic [2:0]  energy_tap;
  logic [30:0] energy;
  logic [30:0] energy_next;

  assign energy_next = (sum_first ? 31'd0 : energy)
                     + 31'(entry_energy[0]) + 31'(entry_energy[1])
                     + 31'(entry_energy[2]) + 31'(entry_energy[3]);

  always_ff @(posedge clk) begin
    if (rst | drain_flush) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= sum_valid & sum_last;
    end
  end

  always_ff @(posedge clk) begin
    energy_tap <= sum_tap;
    if (sum_valid) begin
      energy <= energy_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Tap choice
  // ---------------------------------------------------------------------------

  logic [30:0] best_energy;
  logic [2:0]  best_tap;
  logic        better;

  // taps arrive in order, so a tie keeps the lower tap
  assign better     = (energy_tap == 3'd0) | (energy > best_energy);
  assign chosen     = energy_valid & (energy_tap == LAST_TAP);
  assign chosen_tap = better ? energy_tap : best_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_energy <= '0;
      best_tap    <= '0;
    end else if (energy_valid & better) begin
      best_energy <= energy;
      best_tap    <= energy_tap;
    end
  end

  assign mat_norm = {1'b0, best_energy};

  // ---------------------------------------------------------------------------
  // Output matrix
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < 4; t++) begin : g_out_column
    logic               column_gclk;
    logic signed [13:0] column_i [4];
    logic signed [13:0] column_q [4];

    bft_clock_gate u_column_gate (
      .clk     (clk),
      .enable  (data_valid & data_load & (data_step == 2'(t))),
      .scan_en (scan_en),
      .gclk    (column_gclk)
    );

    always_ff @(posedge column_gclk) begin
      for (int r = 0; r < 4; r++) begin
        column_i[r] <= scaled[2 * r];
        column_q[r] <= scaled[2 * r + 1];
      end
    end

    for (genvar r = 0; r < 4; r++) begin : g_entry
      assign mat_data[32 * (4 * r + t) +: 32] = {16'(column_q[r]), 16'(column_i[r])};
    end
  end

  logic valid_held;
  logic done_held;

  assign out_done = valid_held;

  always_ff @(posedge clk) begin
    if (rst | drain_flush) begin
      valid_held <= 1'b0;
      done_held  <= 1'b0;
    end else begin
      valid_held <= data_valid & data_load & (data_step == 2'd3);
      done_held  <= valid_held & pair_last;
    end
  end

  assign mat_valid  = valid_held & ~drain_flush;
  assign field_done = done_held & ~drain_flush;
  assign drain_done = done_held;

endmodule
