--- a/rtl/bft_corr.sv
+++ b/rtl/bft_corr.sv
@@ -43,10 +43,20 @@
   logic [3:0] chain_collision;
   logic [3:0] chain_complete;
   logic [8:0] pairs_held;
+  logic       sample_rst_last;
+  logic       start_in_reset;
 
   assign clear       = field_start | abort_pulse | drain_done;
   assign abort_event = field_active & ~abort_pulse & ~drain_done & ~field_start
-                     & ((|chain_collision) | sample_rst | (|overflow));
+                     & ((|chain_collision) | sample_rst | start_in_reset | (|overflow));
+
+  // A report checked in the last cycles of the sample reset's hold starts a
+  // field that becomes active after the hold, while the FIFO's write side
+  // may still drop its first words, so that field is aborted at once.
+  always_ff @(posedge clk) begin
+    sample_rst_last <= sample_rst;
+    start_in_reset  <= field_start & sample_rst_last;
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
