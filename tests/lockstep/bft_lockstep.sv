// ===========================================================================
// bft_lockstep.sv : new and frozen bft side by side
// ===========================================================================

`timescale 1ns / 1ps

module bft #(
  parameter int TAPS = 2
) (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        rst_reg_n,

  input  logic        rx0_valid,
  input  logic [63:0] rx0_data,
  input  logic        rx1_valid,
  input  logic [63:0] rx1_data,
  input  logic        rx2_valid,
  input  logic [63:0] rx2_data,
  input  logic        rx3_valid,
  input  logic [63:0] rx3_data,

  input  logic        sync_valid,
  input  logic [15:0] sync_delay,
  input  logic [8:0]  sync_pairs,

  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Copies
  // ==========================================================================

  logic        frozen_res_valid;
  logic        frozen_res_last;
  logic [63:0] frozen_res_data;
  logic        frozen_reg_ack;
  logic [31:0] frozen_reg_rdata;
  logic [7:0]  frozen_scan_out;

  bft_new #(
    .TAPS (TAPS)
  ) u_new (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .rst_reg_n    (rst_reg_n),
    .rx0_valid    (rx0_valid),
    .rx0_data     (rx0_data),
    .rx1_valid    (rx1_valid),
    .rx1_data     (rx1_data),
    .rx2_valid    (rx2_valid),
    .rx2_data     (rx2_data),
    .rx3_valid    (rx3_valid),
    .rx3_data     (rx3_data),
    .sync_valid   (sync_valid),
    .sync_delay   (sync_delay),
    .sync_pairs   (sync_pairs),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  bft_r10 #(
    .TAPS (TAPS)
  ) u_frozen (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .rst_reg_n    (rst_reg_n),
    .rx0_valid    (rx0_valid),
    .rx0_data     (rx0_data),
    .rx1_valid    (rx1_valid),
    .rx1_data     (rx1_data),
    .rx2_valid    (rx2_valid),
    .rx2_data     (rx2_data),
    .rx3_valid    (rx3_valid),
    .rx3_data     (rx3_data),
    .sync_valid   (sync_valid),
    .sync_delay   (sync_delay),
    .sync_pairs   (sync_pairs),
    .res_valid    (frozen_res_valid),
    .res_last     (frozen_res_last),
    .res_data     (frozen_res_data),
    .res_ready    (res_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (frozen_reg_ack),
    .reg_rdata    (frozen_reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (frozen_scan_out)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Outputs are compared at the falling edge of their own clock, where the
  // testbench reads them. A bit that is X or Z in one copy only is a
  // difference, one that is X in both is not.
  longint compared_core;
  longint compared_reg;
  longint compared_sample;

  initial begin
    compared_core   = 0;
    compared_reg    = 0;
    compared_sample = 0;
  end

  function automatic void compare(string port, int width, logic [63:0] new_value, logic [63:0] frozen_value);
    if (new_value !== frozen_value) begin
      $error("LOCKSTEP MISMATCH %s at %0t: new %0d'h%0h, frozen %0d'h%0h", port, $time,
             width, new_value, width, frozen_value);
      $finish;
    end
  endfunction

  always @(negedge clk_core) begin
    compare("res_valid", 1, 64'(res_valid), 64'(frozen_res_valid));
    compare("res_last", 1, 64'(res_last), 64'(frozen_res_last));
    compare("res_data", 64, res_data, frozen_res_data);
    compare("scan_out", 8, 64'(scan_out), 64'(frozen_scan_out));
    compared_core++;
  end

  always @(negedge clk_reg) begin
    compare("reg_ack", 1, 64'(reg_ack), 64'(frozen_reg_ack));
    compare("reg_rdata", 32, 64'(reg_rdata), 64'(frozen_reg_rdata));
    compare("scan_out", 8, 64'(scan_out), 64'(frozen_scan_out));
    compared_reg++;
  end

  always @(negedge clk_sample) begin
    compare("scan_out", 8, 64'(scan_out), 64'(frozen_scan_out));
    compared_sample++;
  end

  final begin
    $display("LOCKSTEP COMPARED core %0d reg %0d sample %0d falling edges", compared_core, compared_reg,
             compared_sample);
  end

endmodule
