// ===========================================================================
// bft_vstore.sv : singular vector store, U and V macros
// ===========================================================================

module bft_vstore (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_en,
  input  logic        wr_sel,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic        rd_sel,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        scan_en
);

  logic [63:0] bank_data [2];
  logic        data_sel;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       write;
    logic       read;
    logic [6:0] address;

    assign write   = wr_en & (wr_sel == 1'(bank));
    assign read    = rd_en & (rd_sel == 1'(bank));
    assign address = write ? wr_addr : rd_addr;

    bft_ram_128x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce    (write | read),
      .we    (write),
      .addr  (address),
      .wdata (wr_data),
      .rdata (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      data_sel <= rd_sel;
    end
  end

  assign rd_data = data_sel ? bank_data[1] : bank_data[0];

  // A random start state can break these before the first reset, so they
  // wait for one
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // Writes wait while a packet is pending, and reads happen only then.
  write_apart_from_read : assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(wr_en && rd_en));

endmodule
