--- a/tb/bft_tb.sv
+++ b/tb/bft_tb.sv
@@ -726,6 +726,7 @@
   int      hdata_uncounted;
   int      hdata_cycles_worst;
   int      hdata_cycles_best;
+  int      hdata_cycles_last;
   int      hdata_cycles_count [HDATA_FREE_CYCLES:HDATA_EXEC_CYCLES];
 
   always @(posedge clk_core)
@@ -743,6 +744,7 @@
           burst_hdata     = reg_addr[11:2] == ADDR_HDATA[11:2];
           burst_take      = core_edges;
           burst_take_time = $realtime;
+          hdata_cycles_last = 0;
         end else if (reg_addr[11:2] == ADDR_HDATA[11:2]) begin
           hdata_uncounted++;
         end
@@ -793,6 +795,7 @@
     end else begin
       hdata_counted++;
       cycles = level - exec_edges;
+      hdata_cycles_last = cycles;
       checks++;
       if (!exec_known)
         fail("HDATA read timed in core cycles before any ID read");
@@ -1576,6 +1579,14 @@
   // after it.
   localparam int AIM_SEARCH = 16;
 
+  // The refinement's first three store reads come 5, 13 and 21 core cycles
+  // after the field's last matrix write. The read of the last subfield is
+  // aimed at whichever of them the register clock grid reaches most closely.
+  // The field rules keep every SVD read at least 5 cycles from a matrix
+  // write, so a read waits one cycle at most and the worst case reached is 5.
+  localparam int SVD_FIRST_READS [3] = '{5, 13, 21};
+  localparam int HDATA_WAIT_CYCLES   = 5;
+
   task automatic hdata_aimed(input int slot, input realtime first_word, input string what);
     realtime     low;
     realtime     high;
@@ -1586,10 +1597,20 @@
     int          entry;
     int          pair;
     int          aimed;
+    int          aimed_waits;
+    int          aimed_worst;
+    int          svd_gap;
+    int          svd_cycles;
+    realtime     grid;
+    realtime     miss;
     logic [31:0] data;
-    low   = 0.0;
-    high  = 400.0;
-    aimed = 0;
+    low         = 0.0;
+    high        = 400.0;
+    aimed       = 0;
+    aimed_waits = 0;
+    aimed_worst = 0;
+    svd_gap     = 0;
+    svd_cycles  = 0;
     for (int k = 0; k < case_pairs[slot] && !hdata_stop; k++) begin
       subfield_end = first_word + ((case_delay[slot] + 512 * (k + 1) + tap_last - 1) / 4 + 1) * SAMPLE_PERIOD;
       entry = k % 16;
@@ -1598,6 +1619,17 @@
       if (k < AIM_SEARCH) begin
         target = subfield_end + (low + high) / 2.0;
         take   = last_reg_edge + $floor((target - last_reg_edge) / REG_PERIOD + 0.5) * REG_PERIOD;
+      end else if (k == case_pairs[slot] - 1) begin
+        miss = REG_PERIOD;
+        foreach (SVD_FIRST_READS[i]) begin
+          target = subfield_end + high + SVD_FIRST_READS[i] * core_period;
+          grid   = last_reg_edge + $floor((target - last_reg_edge) / REG_PERIOD + 0.5) * REG_PERIOD;
+          if ((grid > target ? grid - target : target - grid) < miss) begin
+            miss    = grid > target ? grid - target : target - grid;
+            take    = grid;
+            svd_gap = SVD_FIRST_READS[i];
+          end
+        end
       end else begin
         target = subfield_end + high - 1.5 * core_period;
         take   = last_reg_edge + ($floor((target - last_reg_edge) / REG_PERIOD) + 1) * REG_PERIOD;
@@ -1612,8 +1644,17 @@
           high = (offset < high) ? offset : high;
         else if (offset > low)
           low = offset;
+      end else if (k == case_pairs[slot] - 1) begin
+        svd_cycles = hdata_cycles_last;
+        check_value(data, case_entry(slot, 0, entry),
+                    $sformatf("%s: HDATA pair 0 entry %0d, aimed at the SVD's read %0d cycles after the last matrix write",
+                              what, entry, svd_gap));
       end else begin
         aimed++;
+        if (hdata_cycles_last > HDATA_FREE_CYCLES)
+          aimed_waits++;
+        if (hdata_cycles_last > aimed_worst)
+          aimed_worst = hdata_cycles_last;
         check_value(data, case_entry(slot, 0, entry),
                     $sformatf("%s: HDATA pair 0 entry %0d, taken %0.1f ns after subfield %0d ended", what, entry,
                               offset, k));
@@ -1621,6 +1662,18 @@
     end
     note($sformatf("%s: a read meets the matrix write when taken %0.1f to %0.1f ns after the subfield ends; %0d reads aimed there",
                    what, low, high, aimed));
+
+    // worst case of a matrix write and of an SVD read
+    $display("[%0t] %s: HDATA reads aimed at a matrix write: %0d, %0d of them waited, longest %0d core cycles",
+             $time, what, aimed, aimed_waits, aimed_worst);
+    $display("[%0t] %s: HDATA read aimed at the SVD's read %0d cycles after the last matrix write: %0d core cycles",
+             $time, what, svd_gap, svd_cycles);
+    check(aimed_waits > 0 && aimed_worst == HDATA_WAIT_CYCLES,
+          $sformatf("%s: reads aimed at a matrix write: %0d waited, longest %0d core cycles, %0d expected",
+                    what, aimed_waits, aimed_worst, HDATA_WAIT_CYCLES));
+    check(svd_cycles == HDATA_WAIT_CYCLES,
+          $sformatf("%s: read aimed at the SVD's read %0d cycles after the last matrix write: %0d core cycles, %0d expected",
+                    what, svd_gap, svd_cycles, HDATA_WAIT_CYCLES));
   endtask
 
   // =========================================================================
