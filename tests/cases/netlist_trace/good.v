// ==========================================================================
// good.v : small block whose ports never reach the memory combinationally
// ==========================================================================

module top (clk,
    scan_en,
    din,
    we,
    addr,
    spare,
    scan_in,
    dout,
    scan_out);
 input clk;
 input scan_en;
 input din;
 input we;
 input [1:0] addr;
 input spare;
 input scan_in;
 output [1:0] dout;
 output scan_out;

 wire clk_buf;
 wire se_buf;
 wire ram_clk;
 wire din_buf;
 wire we_n;
 wire [1:0] addr_buf;
 wire din_q;
 wire we_q;
 wire addr_q0;
 wire addr_q1;
 wire [1:0] rd;
 wire out_q0;
 wire out_q1;
 wire chain_end;

 buf1 u_clk (.A(clk),
    .Y(clk_buf));
 buf1 u_se (.A(scan_en),
    .Y(se_buf));
 icg1 \u_mem.clockgate  (.CLK(clk_buf),
    .ENA(we_q),
    .SE(se_buf),
    .GCLK(ram_clk));
 buf1 u_din (.A(din),
    .Y(din_buf));
 inv1 u_we (.A(we),
    .Y(we_n));
 buf1 u_addr0 (.A(addr[0]),
    .Y(addr_buf[0]));
 buf1 u_addr1 (.A(addr[1]),
    .Y(addr_buf[1]));
 sdff1 r_din (.CLK(clk_buf),
    .D(din_buf),
    .SE(se_buf),
    .SI(scan_in),
    .QN(din_q));
 sdff1 r_we (.CLK(clk_buf),
    .D(we_n),
    .SE(se_buf),
    .SI(din_q),
    .QN(we_q));
 sdff1 r_addr0 (.CLK(clk_buf),
    .D(addr_buf[0]),
    .SE(se_buf),
    .SI(we_q),
    .QN(addr_q0));
 sdff1 r_addr1 (.CLK(clk_buf),
    .D(addr_buf[1]),
    .SE(se_buf),
    .SI(addr_q0),
    .QN(addr_q1));
 ram2x2 \u_mem.u_ram  (.clk(ram_clk),
    .we_in(we_q),
    .addr_in({addr_q1,
    addr_q0}),
    .wd_in({din_q,
    1'b0}),
    .rd_out(rd));
 sdff1 r_out0 (.CLK(clk_buf),
    .D(rd[0]),
    .SE(se_buf),
    .SI(addr_q1),
    .QN(out_q0));
 sdff1 r_out1 (.CLK(clk_buf),
    .D(rd[1]),
    .SE(se_buf),
    .SI(out_q0),
    .QN(out_q1));
 inv1 u_dout0 (.A(out_q0),
    .Y(dout[0]));
 inv1 u_dout1 (.A(out_q1),
    .Y(dout[1]));
 and2 u_chain_end (.A(se_buf),
    .B(out_q1),
    .Y(chain_end));
 assign scan_out = chain_end;
endmodule
