// ==========================================================================
// no_cells.v : ports and wires with no cell between them
// ==========================================================================

module top (clk,
    scan_en,
    din,
    dout);
 input clk;
 input scan_en;
 input din;
 output dout;

 assign dout = din;
endmodule
