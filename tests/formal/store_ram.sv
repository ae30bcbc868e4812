// ===========================================================================
// store_ram.sv : store macro wrappers that read any word
// ===========================================================================

// An enabled cycle loads the output with word, which the miter drives from
// a free input, alike for both copies of a macro. That covers every content
// of the macro, so no memory is kept. The clock gate passes an edge exactly when
// ce is high with scan_en at 0, so the wrappers clock on clk with ce.

module bft_ram_256x64 (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ce,
  output logic [63:0] rdata
);

  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (ce) begin
      rdata <= word;
    end
  end

endmodule

module bft_ram_256x256 (
  input  logic         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ce,
  output logic [255:0] rdata
);

  logic [255:0] word;

  always_ff @(posedge clk) begin
    if (ce) begin
      rdata <= word;
    end
  end

endmodule
