// ============================================================================
// bft_svd_store.sv : column store of one candidate slot
// ============================================================================

module bft_svd_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   a_shift,
  input  logic [3:0]   v_shift,
  input  logic         a_write,
  input  logic         v_write,
  input  logic [1:0]   write_p,
  input  logic [1:0]   write_q,
  input  logic [31:0]  write_p_data,
  input  logic [31:0]  write_q_data,
  input  logic         fill_start,
  input  logic         fill_end,
  input  logic [127:0] load_row,
  input  logic [1:0]   identity_row,
  output logic [127:0] a_head,
  output logic [127:0] v_head
);

  localparam logic [31:0] ONE = 32'h0000_4000;

  // Every column is a shift register of its four rows with the head (row 0)
  // at index 0. A read rotates the head to the tail, a write or a load
  // shifts new data in at the tail. Column 0 is never q and column 3 never p
  // in any pair, so each takes one write source only.
  for (genvar column = 0; column < 4; column++) begin : g_column

    // A pass that loads the next candidate sets these flags for its whole
    // length, one copy for each column of A and of V. The tail selects need
    // no shift condition, since a column without a shift ignores its tail.
    logic a_fill;
    logic v_fill;

    always_ff @(posedge clk) begin
      if (rst) begin
        a_fill <= 1'b0;
        v_fill <= 1'b0;
      end else if (fill_start) begin
        a_fill <= 1'b1;
        v_fill <= 1'b1;
      end else if (fill_end) begin
        a_fill <= 1'b0;
        v_fill <= 1'b0;
      end
    end

    // A column
    logic        a_clock;
    logic [31:0] a_rows [4];
    logic [31:0] a_tail;

    always_comb begin
      a_tail = a_rows[0];
      if (a_fill) begin
        a_tail = load_row[32*column +: 32];
      end else if (a_write && column != 3 && write_p == 2'(column)) begin
        a_tail = write_p_data;
      end else if (a_write && column != 0 && write_q == 2'(column)) begin
        a_tail = write_q_data;
      end
    end

    bft_clock_gate u_a_gate (
      .clk     (clk),
      .enable  (a_shift[column]),
      .scan_en (scan_en),
      .gclk    (a_clock)
    );

    always_ff @(posedge a_clock) begin
      a_rows[0] <= a_rows[1];
      a_rows[1] <= a_rows[2];
      a_rows[2] <= a_rows[3];
      a_rows[3] <= a_tail;
    end

    assign a_head[32*column +: 32] = a_rows[0];

    // V column
    logic        v_clock;
    logic [31:0] v_rows [4];
    logic [31:0] v_tail;

    always_comb begin
      v_tail = v_rows[0];
      if (v_fill) begin
        v_tail = (identity_row == 2'(column)) ? ONE : 32'd0;
      end else if (v_write && column != 3 && write_p == 2'(column)) begin
        v_tail = write_p_data;
      end else if (v_write && column != 0 && write_q == 2'(column)) begin
        v_tail = write_q_data;
      end
    end

    bft_clock_gate u_v_gate (
      .clk     (clk),
      .enable  (v_shift[column]),
      .scan_en (scan_en),
      .gclk    (v_clock)
    );

    always_ff @(posedge v_clock) begin
      v_rows[0] <= v_rows[1];
      v_rows[1] <= v_rows[2];
      v_rows[2] <= v_rows[3];
      v_rows[3] <= v_tail;
    end

    assign v_head[32*column +: 32] = v_rows[0];

  end

endmodule
