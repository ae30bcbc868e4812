diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -10,7 +10,7 @@
     "rtl/bft_fifo.sv",
     "rtl/bft_hstore.sv",
     "rtl/bft_ram_128x64.sv",
-    "rtl/bft_ram_256x64.sv",
+    "rtl/bft_ram_256x256.sv",
     "rtl/bft_regfile_64x64.sv",
     "rtl/bft_regs.sv",
     "rtl/bft_reset_sync.sv",
@@ -94,15 +94,15 @@
   "spec": "doc/specification.rst",
   "model": "model/bft_model.py",
   "macros": [
-    "fakeram_256x64",
+    "fakeram7_256x256",
     "fakeram7_128x64",
     "fakeregfile_64x64"
   ],
   "platform": "asap7",
   "flow": {
-    "config": "block/bft/block.mk",
+    "config": "block/bft_cw/block.mk",
     "sdc": [
-      "constraints/bft_func.sdc"
+      "constraints/bft_cw_func.sdc"
     ]
   },
   "goal": {
diff -ruN a/rtl/bft_hstore.sv b/rtl/bft_hstore.sv
--- a/rtl/bft_hstore.sv
+++ b/rtl/bft_hstore.sv
@@ -1,5 +1,5 @@
 // ===========================================================================
-// bft_hstore.sv : channel matrix store, eight 256x64 macros
+// bft_hstore.sv : channel matrix store, two 256x256 macros
 // ===========================================================================
 
 module bft_hstore (
@@ -48,19 +48,20 @@
   // Macros
   // ==========================================================================
 
-  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
+  // Macro 0 holds banks 0 to 3 (entries 0 to 7), macro 1 banks 4 to 7
+  for (genvar half = 0; half < 2; half++) begin : g_macro
     logic enable;
 
-    assign enable = wr_en | rd_en | (host_go & (host_entry[3:1] == 3'(bank)));
+    assign enable = wr_en | rd_en | (host_go & (host_entry[3] == 1'(half)));
 
-    bft_ram_256x64 u_ram (
+    bft_ram_256x256 u_ram (
       .clk     (clk),
       .scan_en (scan_en),
-      .ce    (enable),
-      .we    (wr_en),
-      .addr  (address),
-      .wdata (wr_data[64*bank +: 64]),
-      .rdata (rd_data[64*bank +: 64])
+      .ce      (enable),
+      .we      (wr_en),
+      .addr    (address),
+      .wdata   (wr_data[256*half +: 256]),
+      .rdata   (rd_data[256*half +: 256])
     );
   end
 
diff -ruN a/rtl/bft_ram_256x256.sv b/rtl/bft_ram_256x256.sv
--- a/rtl/bft_ram_256x256.sv
+++ b/rtl/bft_ram_256x256.sv
@@ -0,0 +1,29 @@
+// ===========================================================================
+// bft_ram_256x256.sv : 256x256 single-port SRAM macro wrapper
+// ===========================================================================
+
+module bft_ram_256x256 (
+  input  logic         clk,
+  input  logic         scan_en,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  // The macro's clock pin draws its energy on every edge, enabled or not
+  logic gclk;
+
+  bft_clock_gate u_gate (.clk(clk), .enable(ce), .scan_en(scan_en), .gclk(gclk));
+
+  fakeram7_256x256 u_macro (
+    .clk     (gclk),
+    .ce_in   (ce),
+    .we_in   (we),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+endmodule
