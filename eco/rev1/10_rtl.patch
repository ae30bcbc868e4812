--- a/rtl/bft.sv
+++ b/rtl/bft.sv
@@ -417,6 +417,11 @@
 
   assign vs_wr_allow = ~packet_pending;
 
+  // Last beat taken
+  logic packet_done;
+
+  assign packet_done = res_valid & res_ready & res_last;
+
   // ==========================================================================
   // Control and registers
   // ==========================================================================
@@ -478,6 +483,7 @@
     .field_active   (status_field_active),
     .refine_busy    (status_refine_busy),
     .packet_pending (packet_pending),
+    .packet_done    (packet_done),
     .event_field    (event_field),
     .event_refused  (event_refused),
     .event_abort    (event_abort),
--- a/rtl/bft_regs.sv
+++ b/rtl/bft_regs.sv
@@ -28,6 +28,7 @@
   input  logic        field_active,
   input  logic        refine_busy,
   input  logic        packet_pending,
+  input  logic        packet_done,
   input  logic        event_field,
   input  logic        event_refused,
   input  logic        event_abort,
@@ -54,7 +55,8 @@
   localparam logic [9:0] INDEX_HADDR     = 10'h00C;
   localparam logic [9:0] INDEX_HDATA     = 10'h00D;
 
-  localparam logic [31:0] ID_VALUE = {28'hBF70000, 4'(TAPS)};
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = {24'hBF7000, REVISION, 4'(TAPS)};
 
   // ==========================================================================
   // Register clock half
@@ -299,6 +301,7 @@
   logic        sticky_refused;
   logic        sticky_cfg_error;
   logic        sticky_overflow;
+  logic        sticky_done;
   logic        clear_status;
   logic        cfg_error;
   logic [15:0] count_fields;
@@ -316,11 +319,13 @@
       sticky_refused   <= 1'b0;
       sticky_cfg_error <= 1'b0;
       sticky_overflow  <= 1'b0;
+      sticky_done      <= 1'b0;
     end else begin
       sticky_aborted   <= (sticky_aborted & ~(clear_status & cmd_wdata[8])) | event_abort;
       sticky_refused   <= (sticky_refused & ~(clear_status & cmd_wdata[9])) | event_refused;
       sticky_cfg_error <= (sticky_cfg_error & ~(clear_status & cmd_wdata[10])) | cfg_error;
       sticky_overflow  <= (sticky_overflow & ~(clear_status & cmd_wdata[11])) | (|overflow);
+      sticky_done      <= (sticky_done & ~(clear_status & cmd_wdata[12])) | packet_done;
     end
   end
 
@@ -367,8 +372,8 @@
   logic [31:0] status_word;
   logic [31:0] read_word;
 
-  assign status_word = {20'd0,
-                        sticky_overflow, sticky_cfg_error, sticky_refused, sticky_aborted,
+  assign status_word = {19'd0,
+                        sticky_done, sticky_overflow, sticky_cfg_error, sticky_refused, sticky_aborted,
                         5'd0,
                         packet_pending, refine_busy, field_active};
 
