// ===========================================================================
// front_fifo_miter.sv : frozen and mutant sample FIFO side by side
// ===========================================================================

module front_fifo_miter (
  input  logic        clk_wr,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        clk_rd,
  input  logic        rd_rst
);

  logic        valid_frozen,    valid_mutant;
  logic [63:0] data_frozen,     data_mutant;
  logic        overflow_frozen, overflow_mutant;
  logic [15:0] drops_frozen,    drops_mutant;

  bft_fifo u_frozen (
    .clk_wr (clk_wr), .wr_rst (wr_rst), .wr_valid (wr_valid), .wr_data (wr_data),
    .clk_rd (clk_rd), .rd_rst (rd_rst),
    .rd_valid (valid_frozen), .rd_data (data_frozen),
    .rd_overflow (overflow_frozen), .rd_drops (drops_frozen),
    .scan_en (1'b0)
  );

  bft_fifo_mutant u_mutant (
    .clk_wr (clk_wr), .wr_rst (wr_rst), .wr_valid (wr_valid), .wr_data (wr_data),
    .clk_rd (clk_rd), .rd_rst (rd_rst),
    .rd_valid (valid_mutant), .rd_data (data_mutant),
    .rd_overflow (overflow_mutant), .rd_drops (drops_mutant),
    .scan_en (1'b0)
  );

  // Every register but the read data holds the same value in both copies,
  // which is the inductive invariant
  always @* begin
    assert (u_frozen.wr_bin == u_mutant.wr_bin);
    assert (u_frozen.wr_gray == u_mutant.wr_gray);
    assert (u_frozen.drop_bin == u_mutant.drop_bin);
    assert (u_frozen.drop_gray == u_mutant.drop_gray);
    assert (u_frozen.rd_bin == u_mutant.rd_bin);
    assert (u_frozen.rd_gray == u_mutant.rd_gray);
    assert (u_frozen.drop_seen_bin == u_mutant.drop_seen_bin);
    assert (u_frozen.drop_reported == u_mutant.drop_reported);
    assert (u_frozen.rd_gray_at_wr == u_mutant.rd_gray_at_wr);
    assert (u_frozen.wr_gray_at_rd == u_mutant.wr_gray_at_rd);
    assert (u_frozen.drop_gray_at_rd == u_mutant.drop_gray_at_rd);
  end

  for (genvar i = 0; i < 7; i++) begin : g_pointer
    always @* begin
      assert (u_frozen.g_ptr_sync[i].u_rd_to_wr.meta == u_mutant.g_ptr_sync[i].u_rd_to_wr.meta);
      assert (u_frozen.g_ptr_sync[i].u_wr_to_rd.meta == u_mutant.g_ptr_sync[i].u_wr_to_rd.meta);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_drop
    always @* assert (u_frozen.g_drop_sync[i].u_drop_sync.meta == u_mutant.g_drop_sync[i].u_drop_sync.meta);
  end

  for (genvar i = 0; i < 64; i++) begin : g_word
    always @* assert (u_frozen.u_ram.u_macro.memory[i] == u_mutant.u_ram.u_macro.memory[i]);
  end

  // What the core domain reads: the data only with its valid
  always @* begin
    assert (valid_frozen == valid_mutant);
    assert (overflow_frozen == overflow_mutant);
    assert (drops_frozen == drops_mutant);
    if (valid_frozen)
      assert (data_frozen == data_mutant);
  end

endmodule
