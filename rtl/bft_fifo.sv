// ===========================================================================
// bft_fifo.sv : two-clock sample FIFO, 64 words
// ===========================================================================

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

  logic [6:0] wr_bin;
  logic [6:0] wr_gray;
  logic [6:0] wr_bin_next;
  logic [6:0] rd_gray_at_wr;
  logic       full;
  logic       write;
  logic [15:0] drop_bin;
  logic [15:0] drop_bin_next;
  logic [15:0] drop_gray;

  logic [6:0] rd_bin;
  logic [6:0] rd_gray;
  logic [6:0] rd_bin_next;
  logic [6:0] wr_gray_at_rd;
  logic       empty;
  logic       read;
  logic [15:0] drop_gray_at_rd;
  logic [15:0] drop_seen;
  logic [15:0] drop_seen_bin;
  logic [15:0] drop_reported;


  // ---------------------------------------------------------------------------
  // Pointer crossings
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 7; i++) begin : g_ptr_sync
    bft_sync u_rd_to_wr (.clk(clk_wr), .d(rd_gray[i]), .q(rd_gray_at_wr[i]));
    bft_sync u_wr_to_rd (.clk(clk_rd), .d(wr_gray[i]), .q(wr_gray_at_rd[i]));
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign full        = wr_gray == {~rd_gray_at_wr[6:5], rd_gray_at_wr[4:0]};
  assign write       = wr_valid & ~full & ~wr_rst;
  assign wr_bin_next   = wr_bin + 7'd1;
  assign drop_bin_next = drop_bin + 16'd1;

  always_ff @(posedge clk_wr) begin
    if (wr_rst) begin
      wr_bin    <= '0;
      wr_gray   <= '0;
      drop_bin  <= '0;
      drop_gray <= '0;
    end else begin
      if (write) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (wr_valid & full) begin
        drop_bin  <= drop_bin_next;
        drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  assign empty       = rd_gray == wr_gray_at_rd;
  assign read        = ~empty & ~rd_rst;
  assign rd_bin_next = rd_bin + 7'd1;

  always_ff @(posedge clk_rd) begin
    if (rd_rst) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (read) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      rd_valid <= read;
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow count
  // ---------------------------------------------------------------------------

  // Dropped words are counted in Gray code, which crosses like a pointer.
  // A FIFO overflows mostly while the core clock is stopped, so a single
  // toggle would lose drops. The count keeps up to 65,535 of them.
  for (genvar i = 0; i < 16; i++) begin : g_drop_sync
    bft_sync u_drop_sync (.clk(clk_rd), .d(drop_gray[i]), .q(drop_gray_at_rd[i]));
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      drop_seen[i] = ^(drop_gray_at_rd >> i);
    end
  end

  // The read side reports all new drops at once, so the register count is
  // right a few cycles after the core clock restarts.
  always_ff @(posedge clk_rd) begin
    drop_seen_bin <= drop_seen;
    if (rd_rst) begin
      drop_reported <= drop_seen_bin;
      rd_drops      <= '0;
      rd_overflow   <= 1'b0;
    end else begin
      drop_reported <= drop_seen_bin;
      rd_drops      <= drop_seen_bin - drop_reported;
      rd_overflow   <= drop_seen_bin != drop_reported;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  bft_regfile_64x64 u_ram (
    .wclk  (clk_wr),
    .wen   (write),
    .waddr (wr_bin[5:0]),
    .wdata (wr_data),
    .rclk  (clk_rd),
    .ren   (read),
    .raddr (rd_bin[5:0]),
    .rdata   (rd_data),
    .scan_en (scan_en)
  );

endmodule
