// ===========================================================================
// bft_hstore.sv : channel matrix store, eight 256x64 macros
// ===========================================================================

module bft_hstore (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_en,
  input  logic [7:0]   wr_pair,
  input  logic [511:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_pair,
  output logic [511:0] rd_data,

  input  logic         host_req,
  input  logic [7:0]   host_pair,
  input  logic [3:0]   host_entry,
  output logic         host_ack,
  output logic [31:0]  host_data,

  input  logic         scan_en
);

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  logic       host_wait;
  logic       host_go;
  logic [7:0] address;

  // Register reads take only cycles that the correlator and the SVD leave free.
  assign host_go = host_req & ~host_wait & ~host_ack & ~wr_en & ~rd_en;

  always_comb begin
    if (wr_en) begin
      address = wr_pair;
    end else if (rd_en) begin
      address = rd_pair;
    end else begin
      address = host_pair;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic enable;

    assign enable = wr_en | rd_en | (host_go & (host_entry[3:1] == 3'(bank)));

    bft_ram_256x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce    (enable),
      .we    (wr_en),
      .addr  (address),
      .wdata (wr_data[64*bank +: 64]),
      .rdata (rd_data[64*bank +: 64])
    );
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic host_clk;

  bft_clock_gate u_host_gate (
    .clk     (clk),
    .enable  (host_wait),
    .scan_en (scan_en),
    .gclk    (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_data <= rd_data[32*host_entry +: 32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_wait <= 1'b0;
      host_ack  <= 1'b0;
    end else begin
      host_wait <= host_go;
      host_ack  <= host_wait;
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


  write_apart_from_read : assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(wr_en && rd_en));

endmodule
