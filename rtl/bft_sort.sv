// ===========================================================================
// bft_sort.sv : sixteen largest channel norms by pair
// ===========================================================================

module bft_sort (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         ins_valid,
  input  logic [31:0]  ins_norm,
  input  logic [7:0]   ins_pair,
  output logic [4:0]   cand_count,
  output logic [127:0] cand_pair,
  input  logic         scan_en
);

  localparam int DEPTH = 16;

  logic [31:0] entry_norm [DEPTH];
  logic [7:0]  entry_pair [DEPTH];

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  logic             compare_clk;
  logic             insert_valid;
  logic [31:0]      insert_norm;
  logic [7:0]       insert_pair;
  logic [DEPTH-1:0] stays;

  bft_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (ins_valid),
    .scan_en (scan_en),
    .gclk    (compare_clk)
  );

  // Pairs arrive in increasing order, so keeping a held entry ahead of an
  // equal new norm ranks the lower pair first.
  always_ff @(posedge compare_clk) begin
    insert_norm <= ins_norm;
    insert_pair <= ins_pair;
    for (int rank = 0; rank < DEPTH; rank++) begin
      stays[rank] <= (5'(rank) < cand_count) && (entry_norm[rank] >= ins_norm);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= ins_valid;
    end
  end

  // ==========================================================================
  // Insert stage
  // ==========================================================================

  logic array_clk;

  bft_clock_gate u_array_gate (
    .clk     (clk),
    .enable  (insert_valid),
    .scan_en (scan_en),
    .gclk    (array_clk)
  );

  // The held entries form a sorted prefix, so stays is a run of ones. The new
  // entry goes to the first rank that does not stay, and the ranks below it
  // move down by one.
  always_ff @(posedge array_clk) begin
    if (!stays[0]) begin
      entry_norm[0] <= insert_norm;
      entry_pair[0] <= insert_pair;
    end
    for (int rank = 1; rank < DEPTH; rank++) begin
      if (stays[rank - 1] && !stays[rank]) begin
        entry_norm[rank] <= insert_norm;
        entry_pair[rank] <= insert_pair;
      end else if (!stays[rank]) begin
        entry_norm[rank] <= entry_norm[rank - 1];
        entry_pair[rank] <= entry_pair[rank - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cand_count <= 5'd0;
    end else if (insert_valid && cand_count != 5'(DEPTH)) begin
      cand_count <= cand_count + 5'd1;
    end
  end

  for (genvar rank = 0; rank < DEPTH; rank++) begin : g_pair
    assign cand_pair[8*rank +: 8] = entry_pair[rank];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [7:0] last_pair;

  always_ff @(posedge clk) begin
    if (ins_valid) begin
      last_pair <= ins_pair;
    end
  end

  // A random start state can break these before the first reset, so they
  // wait for one
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end


  pair_order : assert property (@(posedge clk) disable iff (rst || clear || !checks_on)
    (ins_valid && cand_count != 5'd0) |-> (ins_pair > last_pair));

  insert_spacing : assert property (@(posedge clk) disable iff (rst || !checks_on)
    insert_valid |-> !ins_valid);

endmodule
