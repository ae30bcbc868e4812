/* ==========================================================================
   macro.lib : hand-made two-word memory for the netlist trace test
   ========================================================================== */

library (trace_macro) {

  type (ram2x2_bits) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell (ram2x2) {
    memory () {
      type : ram;
    }
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (we_in) {
      direction : input;
    }
    bus (addr_in) {
      bus_type : ram2x2_bits;
      direction : input;
    }
    bus (wd_in) {
      bus_type : ram2x2_bits;
      direction : input;
    }
    bus (rd_out) {
      bus_type : ram2x2_bits;
      direction : output;
    }
  }

}
