--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,6 +24,13 @@
 flops are clocked a delta cycle later, and the register port then executes a
 request with the previous address.
 
+During an ``HDATA`` read, and during an ``ID`` read that serves as its
+reference, ``clk_reg`` leaves its 5.0 ns grid at the falling edge after the
+take. It then rises in the middle of every ``clk_core`` cycle until
+``reg_ack`` rises, and returns to the grid at the next grid edge that leaves a
+full low phase. The acknowledge level is then sampled once per core cycle, so
+``reg_ack`` rises exactly two core cycles after it (section 3.1).
+
 The testbench contains these parts:
 
 * a register host that runs the four-phase handshake and holds the request
@@ -33,17 +40,22 @@
 * a sample source for the four chains with start offsets, random gaps, a skew
   cap, a stop word per chain, a pause of all four chains and random words
   after a field,
-* a result monitor with random or fixed ``res_ready``, which collects packets
-  and checks that a beat holds while ``res_ready`` is low and that ``res_last``
-  marks beat 18 alone,
+* a result monitor with random or fixed ``res_ready``, or with ``res_ready``
+  held low after a given number of beats, which collects packets and checks
+  that a beat holds while ``res_ready`` is low and that ``res_last`` marks
+  beat 18 alone,
 * reset windows in which ``reg_ack`` and ``res_valid`` must be low, from the
   sixth edge of the domain's clock after the reset falls to the second after
   it rises,
 * a check that ``reg_ack`` never rises without a request held,
+* a timer of every register read that no reset meets, and a count of the
+  core cycles from each ``HDATA`` read's execution to its acknowledge level,
+  which hold the read to the bounds of the interface (section 3.1),
 * a watchdog of 250 us of simulated time.
 
 The block's tap count is read from ``ID`` at the start of each run, and the
-expected results for that count are loaded.
+expected results for that count are loaded. ``ID`` must read 0xBF70001T, the
+value of metal revision 1.
 
 2 Cases
 =======
@@ -134,6 +146,41 @@
      - full-scale rank-one channel at scale 0 with ``SCALE`` rewritten during the field; its stored entries at the clip value; the zero matrix; rank one again with back-pressure; a winner at the last rank of the sorter
      - R1
 
+3.1 Metal revision 1
+--------------------
+
+Metal revision 1 adds ``STATUS.DONE`` and ``ID.REVISION`` and states the
+bound on an ``HDATA`` read's acknowledge (*Beamforming training solver
+interface*, sections 6.1, 6.2 and 7). Its cases run inside the runs above, so
+the bench keeps its twelve runs. Where a released check read ``STATUS`` after
+a packet, it now expects ``DONE`` as well. The table lists the cases.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 64 20
+
+   * - Run
+     - Checks
+     - Covers
+   * - every run
+     - ``ID`` reads 0xBF70001T; every ``HDATA`` read that no reset meets raises its acknowledge level 4 to 6 ``clk_core`` cycles after the cycle in which it executes (4 with the store free, 6 in the worst case), counted from ``reg_ack`` under the register clock burst; the execution cycle is placed one core cycle before the level of an ``ID`` read (any other access), and every ``ID`` read must place it alike; a run that reads ``HDATA`` must show the free-store count of 4, and prints its counts of 4, 5 and 6; each ``HDATA`` read is also acknowledged at most 5 ``clk_core`` periods after the slowest ``ID`` read timed the same way. The worst case needs a matrix write and an SVD read in successive cycles, which no run produces
+     - sections 6.2, 7
+   * - workload
+     - one ``HDATA`` read in each subfield: the first sixteen read the pair being written and find, from its old and new entries, the time after the subfield's last word at which a read meets the matrix write, and the other sixteen read pair 0 within five core cycles from just before that time, so that some wait for the write and some execute just after it; then reads without a pause during the refinement; every entry of a written pair compared with the model; ``DONE`` set after the packet
+     - section 6.2
+   * - registers
+     - ``DONE`` 0 after reset, after refused reports, after a field aborted by the next report and after one aborted by an overflow; kept by writes of 0 and of 1 to every other bit, cleared by a write of 1; 0 after all three resets
+     - section 6.2
+   * - fields
+     - ``DONE`` 0 while a packet is pending, after 9 beats, and while the last beat is presented with ``res_ready`` low, also while the next refinement waits behind it; 1 right after the last beat of each of two packets; a ``STATUS`` read and a write of 1 to ``DONE``, each against the last beat placed at 12 successive core edges around the access: each outcome changes once along the edges, and the first edge at which the write leaves ``DONE`` set is the last one at which the read sees it or the next, which a clear that won over the set would move one edge later
+     - sections 6.2, 7
+   * - reset_core, reset_sample, reset_reg
+     - the reset asserted 7 beats into a packet, after an earlier packet set ``DONE``, with a report, a sample word and a ``STATUS`` read in the first cycle after it: ``rst_core_n`` clears ``DONE`` and the packet, the other two keep both and the packet completes; with ``rst_sample_n`` and ``rst_reg_n``, a last beat transferred during the reset sets ``DONE``, which stays set
+     - section 2, section 7
+   * - reset_reg
+     - a write of 1 to ``DONE`` with ``rst_reg_n`` falling in 21 steps of 0.5 ns from the raising of ``reg_req`` and the held last beat transferred during the reset: ``DONE`` is 0 where the write is taken again after the reset and 1 where it was acknowledged before, and both occur; a slow host that holds an acknowledged write of 1 across the reset loses the ``DONE`` of the beat between the two executions
+     - section 6.1, section 7, S4
+
 Every check prints a message, and a failure also calls ``$error``. A run ends
 with ``BENCH PASS`` only when every check passed.
 
--- a/tb/bft_tb.sv
+++ b/tb/bft_tb.sv
@@ -29,8 +29,9 @@
   localparam int REFUSED        = 9;
   localparam int CFG_ERROR      = 10;
   localparam int OVERFLOW       = 11;
+  localparam int DONE           = 12;
 
-  localparam logic [31:0] ID_BASE      = 32'hBF70_0000;
+  localparam logic [31:0] ID_BASE      = 32'hBF70_0010;
   localparam logic [31:0] SWEEPS_RESET = 32'd4;
   localparam logic [31:0] SCALE_RESET  = 32'd3;
   localparam logic [31:0] SNR_RESET    = 32'd8;
@@ -55,6 +56,9 @@
   localparam int  PACKET_WAIT  = 40000;
   localparam int  BEATS        = 19;
 
+  // an HDATA read adds at most this many core cycles to a register access
+  localparam int  HDATA_CYCLES = 5;
+
   // case storage
   localparam int SLOTS       = 4;
   localparam int MAX_WORDS   = 4608;
@@ -185,10 +189,36 @@
     forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
   end
 
+  // The register clock keeps a 5 ns grid. For a timed read it leaves the grid
+  // at the falling edge after the take and rises at every falling core edge
+  // until reg_ack rises (see the acknowledge timer below), then waits for the
+  // next grid edge that leaves a full low phase.
+  realtime reg_next;
+  realtime reg_rise_time;
+  realtime last_reg_edge;
+  bit      burst_armed;
+  bit      burst_on;
+
   initial begin
-    clk_reg = 1'b0;
-    #1.731;
-    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
+    clk_reg  = 1'b0;
+    reg_next = 1.731 + REG_PERIOD / 2.0;
+    forever begin
+      #(reg_next - $realtime);
+      clk_reg       = 1'b1;
+      reg_rise_time = $realtime;
+      last_reg_edge = $realtime;
+      reg_next      = reg_next + REG_PERIOD;
+      #(REG_PERIOD / 2.0);
+      clk_reg = 1'b0;
+      if (burst_armed) begin
+        burst_armed = 1'b0;
+        burst_on    = 1'b1;
+        ack_burst();
+        burst_on = 1'b0;
+        while (reg_next < $realtime + REG_PERIOD / 2.0)
+          reg_next = reg_next + REG_PERIOD;
+      end
+    end
   end
 
   task automatic core_cycles(input int count);
@@ -450,7 +480,7 @@
     tap_centre = (taps - 1) / 2;
     tap_last   = taps - 1 - tap_centre;
     check(id[31:4] == ID_BASE[31:4] && taps >= 2 && taps <= 8,
-          $sformatf("ID reads 0x%08h, expected 0xBF70000T with TAPS 2 to 8", id));
+          $sformatf("ID reads 0x%08h, expected 0xBF70001T with TAPS 2 to 8", id));
     $display("[%0t] ID 0x%08h: TAPS %0d, tap offsets %0d to %0d", $time, id, taps, -tap_centre, tap_last);
   endtask
 
@@ -593,6 +623,195 @@
   endtask
 
   // =========================================================================
+  // Register read latency
+  // =========================================================================
+
+  // Every read is timed from the clk_reg edge that takes it to the edge
+  // that raises reg_ack. A read that meets a reset of the register or core
+  // domain is not timed, since it may be dropped and taken again.
+  realtime take_time;
+  bit      take_seen;
+  bit      take_read;
+  bit      take_hdata;
+  bit      take_reset;
+  bit      take_timed;
+  bit      take_burst;
+  realtime plain_latency;
+  realtime burst_plain_latency;
+  realtime hdata_latency;
+  int      hdata_timed;
+  int      hdata_untimed;
+
+  // The acknowledge level of an HDATA read rises at most HDATA_CYCLES core
+  // cycles after that of another read taken at the same clk_reg edge, and
+  // the register clock samples it at the next of its edges. The bound is the
+  // slowest other read plus the register periods that those core cycles can
+  // cross, which is one register period at 1 GHz. The port statement adds a
+  // register period for a synchronizer that resolves late, which no
+  // simulation shows. A read whose acknowledge was timed by a register clock
+  // burst is held to the burst-timed reference reads plus the core cycles
+  // alone, since the clock then samples the level in every core cycle.
+  task automatic hdata_check(input realtime latency, input bit burst);
+    realtime allowed;
+    realtime reference;
+    reference = burst ? burst_plain_latency : plain_latency;
+    if (burst)
+      allowed = reference + HDATA_CYCLES * core_period;
+    else
+      allowed = reference + $ceil(HDATA_CYCLES * core_period / REG_PERIOD - 0.0001) * REG_PERIOD;
+    checks++;
+    if (reference == 0)
+      fail("HDATA read timed before any other read");
+    else if (latency > allowed + 0.001)
+      fail($sformatf("HDATA read acknowledged %0.1f ns after it was taken, bound %0.1f ns (%0d core cycles)",
+                     latency, allowed, HDATA_CYCLES));
+    if (latency > hdata_latency)
+      hdata_latency = latency;
+  endtask
+
+  always @(negedge clk_reg) begin
+    if (reg_zone || !rst_reg_n || !rst_core_n)
+      take_reset = 1'b1;
+    if (reg_req === 1'b1 && !take_seen && reg_ack === 1'b0) begin
+      take_seen  = 1'b1;
+      take_timed = 1'b0;
+      take_time  = $realtime + REG_PERIOD / 2.0;
+      take_read  = reg_we === 1'b0;
+      take_hdata = reg_we === 1'b0 && reg_addr[11:2] == ADDR_HDATA[11:2];
+      take_reset = reg_zone || !rst_reg_n || !rst_core_n;
+    end else if (reg_req === 1'b1 && take_seen && !take_timed && reg_ack === 1'b1) begin
+      take_timed = 1'b1;
+      take_burst = burst_take_time > take_time - 0.01 && burst_take_time < take_time + 0.01;
+      if (take_reset) begin
+        if (take_hdata)
+          hdata_untimed++;
+      end else if (take_hdata) begin
+        hdata_timed++;
+        hdata_check(reg_rise_time - take_time, take_burst);
+      end else if (take_read && take_burst) begin
+        if (reg_rise_time - take_time > burst_plain_latency)
+          burst_plain_latency = reg_rise_time - take_time;
+      end else if (take_read) begin
+        if (reg_rise_time - take_time > plain_latency)
+          plain_latency = reg_rise_time - take_time;
+      end
+    end else if (reg_req === 1'b0) begin
+      take_seen = 1'b0;
+    end
+  end
+
+  // =========================================================================
+  // HDATA acknowledge in core cycles
+  // =========================================================================
+
+  // The acknowledge level crosses to the register clock on two of its edges,
+  // so a 5 ns grid cannot show the core cycle in which it rises. An HDATA
+  // read, and an ID read as the reference, are therefore timed with a burst
+  // of the register clock that rises in the middle of every core cycle from
+  // the execution on, and reg_ack then rises exactly two core cycles after
+  // the level. The execution cycle is placed one core cycle before the level
+  // of the ID read, the interface's figure for any other access.
+  localparam int HDATA_FREE_CYCLES = 4;
+  localparam int HDATA_EXEC_CYCLES = 6;
+  localparam int BURST_EDGES       = 40;
+
+  int      core_edges;
+  bit      burst_seen;
+  bit      burst_hdata;
+  int      burst_take;
+  realtime burst_take_time;
+  int      exec_edges;
+  bit      exec_known;
+  int      hdata_counted;
+  int      hdata_uncounted;
+  int      hdata_cycles_worst;
+  int      hdata_cycles_best;
+  int      hdata_cycles_count [HDATA_FREE_CYCLES:HDATA_EXEC_CYCLES];
+
+  always @(posedge clk_core)
+    core_edges++;
+
+  // take: the first edge with reg_req high and reg_ack low
+  always @(posedge clk_reg) begin
+    if (reg_req !== 1'b1) begin
+      burst_seen = 1'b0;
+    end else if (!burst_seen && !burst_on && reg_ack === 1'b0) begin
+      burst_seen = 1'b1;
+      if (reg_we === 1'b0 && (reg_addr[11:2] == ADDR_HDATA[11:2] || reg_addr[11:2] == ADDR_ID[11:2])) begin
+        if (rst_reg_n && rst_core_n && !reg_zone) begin
+          burst_armed     = 1'b1;
+          burst_hdata     = reg_addr[11:2] == ADDR_HDATA[11:2];
+          burst_take      = core_edges;
+          burst_take_time = $realtime;
+        end else if (reg_addr[11:2] == ADDR_HDATA[11:2]) begin
+          hdata_uncounted++;
+        end
+      end
+    end
+  end
+
+  task automatic ack_burst();
+    int  edges;
+    int  level;
+    int  cycles;
+    bit  acked;
+    bit  reset_met;
+    acked     = 1'b0;
+    reset_met = 1'b0;
+    edges     = 0;
+    repeat (BURST_EDGES) begin
+      @(negedge clk_core);
+      if (!rst_reg_n || !rst_core_n) begin
+        reset_met = 1'b1;
+        break;
+      end
+      clk_reg       = 1'b1;
+      reg_rise_time = $realtime;
+      edges         = core_edges - burst_take;
+      #(core_period / 4.0);
+      clk_reg = 1'b0;
+      if (reg_ack === 1'b1) begin
+        acked = 1'b1;
+        break;
+      end
+    end
+
+    // core edges from the take to the one that raised the level
+    level = edges - 2;
+    if (reset_met) begin
+      if (burst_hdata)
+        hdata_uncounted++;
+    end else if (!acked) begin
+      fail($sformatf("%s read: no reg_ack within %0d core cycles of its take",
+                     burst_hdata ? "HDATA" : "ID", edges));
+    end else if (!burst_hdata) begin
+      if (!exec_known)
+        exec_edges = level - 1;
+      exec_known = 1'b1;
+      check(level - 1 == exec_edges,
+            $sformatf("ID read: acknowledge level %0d core edges after the take, %0d before", level, exec_edges + 1));
+    end else begin
+      hdata_counted++;
+      cycles = level - exec_edges;
+      checks++;
+      if (!exec_known)
+        fail("HDATA read timed in core cycles before any ID read");
+      else if (cycles > HDATA_EXEC_CYCLES)
+        fail($sformatf("HDATA read: acknowledge level %0d core cycles after execution, bound %0d",
+                       cycles, HDATA_EXEC_CYCLES));
+      else if (cycles < HDATA_FREE_CYCLES)
+        fail($sformatf("HDATA read: acknowledge level %0d core cycles after execution, %0d with the store free",
+                       cycles, HDATA_FREE_CYCLES));
+      else
+        hdata_cycles_count[cycles]++;
+      if (cycles > hdata_cycles_worst)
+        hdata_cycles_worst = cycles;
+      if (hdata_cycles_best == 0 || cycles < hdata_cycles_best)
+        hdata_cycles_best = cycles;
+    end
+  endtask
+
+  // =========================================================================
   // Synchronizer report
   // =========================================================================
 
@@ -777,9 +996,13 @@
   localparam int READY_ON     = 0;
   localparam int READY_OFF    = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_COUNT  = 3;
 
   int     ready_mode;
   int     ready_permille;
+  int     ready_limit;
+  realtime last_beat_time;
+  realtime last_core_edge;
   logic [64*BEATS-1:0] packet_q [$];
   realtime packet_time_q [$];
   logic [63:0] beat_buffer [BEATS];
@@ -791,11 +1014,15 @@
   logic   held_last;
   logic [63:0] held_data;
 
+  always @(posedge clk_core)
+    last_core_edge = $realtime;
+
   always @(posedge clk_core) begin
     #(CORE_INPUT);
     case (ready_mode)
       READY_ON:  res_ready = 1'b1;
       READY_OFF: res_ready = 1'b0;
+      READY_COUNT: res_ready = (beats_accepted < ready_limit);
       default:   res_ready = ($urandom_range(999) < ready_permille);
     endcase
   end
@@ -823,6 +1050,7 @@
           packet[64 * b +: 64] = beat_buffer[b];
         packet_q.push_back(packet);
         packet_time_q.push_back($realtime + core_period / 2.0);
+        last_beat_time = $realtime + core_period / 2.0;
         beat_count = 0;
       end else if (beat_count >= BEATS) begin
         beat_count = 0;
@@ -946,6 +1174,456 @@
   endtask
 
   // =========================================================================
+  // STATUS.DONE
+  // =========================================================================
+
+  task automatic done_expect(input bit value, input string what);
+    logic [31:0] status;
+    status_read(status);
+    check(status[DONE] === value, $sformatf("%s: STATUS 0x%08h, DONE expected %0d", what, status, value));
+  endtask
+
+  // res_ready stays high until the given count of beats since the run
+  // started has been accepted, and low from then on.
+  task automatic ready_until(input int beats, input string what);
+    int count;
+    ready_limit = beats;
+    ready_mode  = READY_COUNT;
+    count = 0;
+    while (beats_accepted < beats && count < PACKET_WAIT) begin
+      @(posedge clk_core);
+      count++;
+    end
+    check(beats_accepted == beats, $sformatf("%s: %0d beats accepted, expected %0d", what, beats_accepted, beats));
+  endtask
+
+  // Take a pending packet up to its last beat, which is then presented and
+  // held with res_ready low.
+  task automatic hold_last_beat(input string what);
+    int count;
+    ready_until(beats_accepted - beat_count + BEATS - 1, what);
+    count = 0;
+    do begin
+      @(negedge clk_core);
+      count++;
+    end while (res_valid !== 1'b1 && count < 200);
+    check(res_valid === 1'b1 && res_last === 1'b1 && res_ready === 1'b0 && beat_count == BEATS - 1,
+          $sformatf("%s: last beat not presented (res_valid %b, res_last %b, beat %0d)",
+                    what, res_valid, res_last, beat_count));
+  endtask
+
+  // A field whose packet is held at its last beat; DONE keeps its value.
+  task automatic field_held_at_last_beat(input int slot, input string what);
+    configure(slot);
+    ready_mode = READY_OFF;
+    stream_plain();
+    field(slot);
+    wait_status(PACKET_PENDING, 1'b1, 400, what);
+    hold_last_beat(what);
+  endtask
+
+  // Accept the held last beat.
+  task automatic release_last_beat(input string what);
+    ready_until(beats_accepted + 1, what);
+  endtask
+
+  // A STATUS access against the last beat's transfer, which is placed at the
+  // given position: the count of core edges after the clk_reg edge that
+  // takes the request, up to and including the transfer edge (0 for the last
+  // edge before it).
+  task automatic done_access_against_beat(input int slot, input bit write, input int position, output bit done);
+    realtime     take;
+    realtime     first;
+    realtime     release_edge;
+    int          placed;
+    logic [31:0] data;
+    logic [31:0] status;
+    string       what;
+    if (write)
+      what = $sformatf("write of 1 to STATUS.DONE against the last beat at position %0d", position);
+    else
+      what = $sformatf("read of STATUS against the last beat at position %0d", position);
+    field_held_at_last_beat(slot, what);
+    if (!write)
+      reg_write(ADDR_STATUS, 32'h1 << DONE);
+    fork
+      reg_access(write, ADDR_STATUS, 32'h1 << DONE, data);
+      begin
+        wait (reg_req === 1'b1);
+        take  = $realtime - REG_INPUT + REG_PERIOD;
+        first = last_core_edge + ($floor((take - last_core_edge) / core_period + 0.0001) + 1) * core_period;
+        release_edge = first + (position - 2) * core_period;
+        if (release_edge > $realtime)
+          #(release_edge - $realtime + CORE_INPUT / 2.0);
+        ready_limit = beats_accepted + 1;
+      end
+    join
+    expect_packet(slot, what);
+    placed = $rtoi($ceil((last_beat_time - take) / core_period - 0.001));
+    check(placed == position, $sformatf("testbench: %s transferred at position %0d", what, placed));
+    status_read(status);
+    if (write) begin
+      done = status[DONE];
+    end else begin
+      done = data[DONE];
+      check(status[DONE] === 1'b1, $sformatf("%s: STATUS 0x%08h after the transfer, DONE 1 expected", what, status));
+    end
+  endtask
+
+  // The read sees DONE only from a transfer before its execution cycle,
+  // or in it, where the order is free. The write of 1 leaves DONE set for a
+  // transfer in its execution cycle or later, since the set wins. The first
+  // write position that leaves DONE set is therefore the last read position
+  // that sees it, or the one after, and never later: a clear that won would
+  // move it one position further.
+  task automatic done_set_meets_clear(input int slot, input int steps);
+    int    position;
+    bit    done;
+    int    read_last;
+    int    write_first;
+    bit    read_seen;
+    bit    read_missed;
+    bit    write_cleared;
+    bit    write_kept;
+    bit    ordered;
+    string pattern;
+    read_seen     = 1'b0;
+    read_missed   = 1'b0;
+    write_cleared = 1'b0;
+    write_kept    = 1'b0;
+    ordered       = 1'b1;
+    read_last     = 0;
+    write_first   = 0;
+    pattern       = "";
+    for (int k = 0; k < steps; k++) begin
+      position = k - 1;
+      done_access_against_beat(slot, 1'b0, position, done);
+      pattern = {pattern, $sformatf(" r%0d:%0d", position, done)};
+      if (done) begin
+        if (read_missed)
+          ordered = 1'b0;
+        read_seen = 1'b1;
+        read_last = position;
+      end else begin
+        read_missed = 1'b1;
+      end
+    end
+    for (int k = 0; k < steps; k++) begin
+      position = k - 1;
+      done_access_against_beat(slot, 1'b1, position, done);
+      pattern = {pattern, $sformatf(" w%0d:%0d", position, done)};
+      if (done) begin
+        if (!write_kept)
+          write_first = position;
+        write_kept = 1'b1;
+      end else begin
+        if (write_kept)
+          ordered = 1'b0;
+        write_cleared = 1'b1;
+      end
+    end
+    $display("[%0t] DONE against a STATUS access, position:DONE,%s", $time, pattern);
+    check(ordered, "DONE against a STATUS access: an outcome changes more than once along the positions");
+    check(read_seen && read_missed && write_cleared && write_kept,
+          "DONE against a STATUS access: the steps do not reach both outcomes of the read and of the write");
+    check(write_first - read_last >= 0 && write_first - read_last <= 1,
+          $sformatf("DONE against a STATUS access: read sees DONE up to position %0d, write of 1 leaves it from %0d",
+                    read_last, write_first));
+    note($sformatf("DONE against a STATUS access: read sees DONE up to position %0d, write of 1 leaves it from %0d",
+                   read_last, write_first));
+  endtask
+
+  // rst_reg_n alone falls while a write of 1 to DONE is in flight, and the
+  // held last beat is transferred while the reset is low. The fall moves in
+  // steps of 0.5 ns from the raising of reg_req. A write that the reset drops
+  // is taken again after it and executes after the beat, so it clears the
+  // DONE that the beat set, whether or not it had executed before the reset.
+  // A write acknowledged before the reset acts executed once, before the beat.
+  task automatic done_write_across_reg_reset(input int slot, input int steps);
+    logic [31:0] data;
+    logic [31:0] status;
+    realtime     ack_time;
+    realtime     fall;
+    realtime     rise;
+    bit          got;
+    int          again;
+    int          once;
+    string       what;
+    again = 0;
+    once  = 0;
+    for (int k = 0; k < steps; k++) begin
+      what = $sformatf("write of 1 to DONE, rst_reg_n %0.1f ns after reg_req", 0.5 * k);
+      field_held_at_last_beat(slot, what);
+      fork
+        reg_access_held(1'b1, ADDR_STATUS, 32'h1 << DONE, data, ack_time, got);
+        begin
+          wait (reg_req === 1'b1);
+          #(0.5 * k);
+          fall = $realtime;
+          fork
+            reset_pulse(2, REG_RESET_NS);
+            begin
+              #(5.0);
+              ready_limit = beats_accepted + 1;
+            end
+          join
+          rise = $realtime;
+        end
+      join
+      settle();
+      expect_packet(slot, what);
+      check(last_beat_time > fall && last_beat_time < rise,
+            $sformatf("%s: last beat at %0.1f ns, not inside the reset (%0.1f to %0.1f ns)",
+                      what, last_beat_time, fall, rise));
+      status_read(status);
+      if (ack_time > rise) begin
+        again++;
+        check(status[DONE] === 1'b0,
+              $sformatf("%s, taken again after the reset: STATUS 0x%08h, DONE 0 expected", what, status));
+      end else begin
+        once++;
+        check(status[DONE] === 1'b1,
+              $sformatf("%s, acknowledged before the reset: STATUS 0x%08h, DONE 1 expected", what, status));
+      end
+    end
+    check(again > 0 && once > 0,
+          $sformatf("write of 1 to DONE across rst_reg_n: %0d taken again, %0d acknowledged before the reset",
+                    again, once));
+    note($sformatf("write of 1 to DONE across rst_reg_n: %0d taken again, %0d acknowledged before the reset",
+                   again, once));
+
+    // A slow host still holds the acknowledged write when the reset comes,
+    // so the write surely executes twice, once on each side of the beat.
+    what = "write of 1 to DONE held by a slow host across rst_reg_n";
+    field_held_at_last_beat(slot, what);
+    host_next_hold = 20;
+    fork
+      reg_write(ADDR_STATUS, 32'h1 << DONE);
+      begin
+        wait (reg_ack === 1'b1);
+        @(negedge clk_reg);
+        fall = $realtime;
+        fork
+          reset_pulse(2, REG_RESET_NS);
+          begin
+            #(5.0);
+            ready_limit = beats_accepted + 1;
+          end
+        join
+        rise = $realtime;
+        got = 1'b0;
+        while (!got && reg_req === 1'b1) begin
+          @(negedge clk_reg);
+          got = reg_ack === 1'b1;
+        end
+        check(got, {what, ": not acknowledged again after the reset"});
+      end
+    join
+    settle();
+    expect_packet(slot, what);
+    check(last_beat_time > fall && last_beat_time < rise,
+          $sformatf("%s: last beat at %0.1f ns, not inside the reset (%0.1f to %0.1f ns)",
+                    what, last_beat_time, fall, rise));
+    done_expect(1'b0, what);
+    note(what);
+  endtask
+
+  // DONE on the last beat of each packet and not before it. The second
+  // field's refinement waits behind the first packet's held last beat.
+  task automatic done_on_last_beat(input int first, input int second);
+    logic [31:0] status;
+    reg_write(ADDR_STATUS, 32'h1 << DONE);
+    done_expect(1'b0, "DONE before the held packets");
+    configure(first);
+    ready_mode = READY_OFF;
+    stream_plain();
+    field(first);
+    wait_status(PACKET_PENDING, 1'b1, 400, "held packet 1");
+    done_expect(1'b0, "DONE with packet 1 pending and no beat taken");
+    ready_until(beats_accepted + 9, "packet 1, 9 beats");
+    done_expect(1'b0, "DONE after 9 beats of packet 1");
+    hold_last_beat("packet 1");
+    done_expect(1'b0, "DONE with the last beat of packet 1 held");
+    configure(second);
+    stream_plain();
+    field(second);
+    wait_status(FIELD_ACTIVE, 1'b0, 100, "field behind the held last beat");
+    core_cycles(500);
+    status_read(status);
+    check(status[DONE] === 1'b0 && status[PACKET_PENDING] === 1'b1 && status[REFINE_BUSY] === 1'b1,
+          $sformatf("STATUS 0x%08h with the last beat of packet 1 held and refinement 2 waiting", status));
+    check(res_valid === 1'b1 && res_last === 1'b1 && beat_count == BEATS - 1,
+          "last beat of packet 1 no longer presented while res_ready is low");
+    release_last_beat("last beat of packet 1");
+    done_expect(1'b1, "DONE right after the last beat of packet 1");
+    expect_packet(first, "packet 1 held at its last beat");
+    reg_write(ADDR_STATUS, 32'h1 << DONE);
+    done_expect(1'b0, "DONE cleared between the packets");
+    wait_status(PACKET_PENDING, 1'b1, 400, "packet 2");
+    hold_last_beat("packet 2");
+    done_expect(1'b0, "DONE with the last beat of packet 2 held");
+    release_last_beat("last beat of packet 2");
+    done_expect(1'b1, "DONE right after the last beat of packet 2");
+    expect_packet(second, "packet 2 after the held packet");
+    note("DONE set on the last beat of each packet, not before it or while it is held");
+  endtask
+
+  // DONE across one reset alone, asserted in mid-packet, with a STATUS read
+  // in the first register cycle after it. Only rst_core_n clears DONE, and the
+  // packet survives the other two.
+  task automatic done_across_reset(input int which, input int slot);
+    logic [31:0] data;
+    realtime     fall;
+    realtime     rise;
+    string       what;
+    what = $sformatf("DONE across %s in mid-packet", reset_name(which));
+    configure(slot);
+    ready_mode = READY_ON;
+    stream_plain();
+    field(slot);
+    expect_packet(slot, {what, ": first packet"});
+    done_expect(1'b1, {what, ": after the first packet"});
+    ready_mode = READY_OFF;
+    stream_plain();
+    field(slot);
+    wait_status(PACKET_PENDING, 1'b1, 400, what);
+    ready_until(beats_accepted + 7, what);
+    truncated_count = 0;
+    first_cycle_accesses(which, slot, ADDR_STATUS, data);
+    if (which == 0) begin
+      check_value(data, 0, {what, ": STATUS read in the first cycle after it"});
+      settle();
+      ready_mode = READY_ON;
+      expect_no_packet(2000, what);
+      reset_values_expect(what);
+    end else begin
+      check(data[DONE] === 1'b1 && data[PACKET_PENDING] === 1'b1,
+            $sformatf("%s: STATUS read in the first cycle after it is 0x%08h, DONE and PACKET_PENDING expected",
+                      what, data));
+      settle();
+      done_expect(1'b1, {what, ": before the packet ends"});
+      ready_mode = READY_ON;
+      expect_packet(slot, what);
+      done_expect(1'b1, {what, ": after the packet"});
+
+      // the last beat transferred while the reset is low
+      reg_write(ADDR_STATUS, 32'h1 << DONE);
+      field_held_at_last_beat(slot, what);
+      done_expect(1'b0, {what, ": last beat held"});
+      fork
+        begin
+          fall = $realtime;
+          reset_pulse(which, 2.0 * reset_min(which));
+          rise = $realtime;
+        end
+        begin
+          #(5.0);
+          ready_limit = beats_accepted + 1;
+        end
+      join
+      settle();
+      expect_packet(slot, {what, ", last beat during the reset"});
+      check(last_beat_time > fall && last_beat_time < rise,
+            $sformatf("%s: last beat at %0.1f ns, not inside the reset (%0.1f to %0.1f ns)",
+                      what, last_beat_time, fall, rise));
+      done_expect(1'b1, {what, ": last beat during the reset"});
+    end
+    note(what);
+  endtask
+
+  // HDATA reads while the correlator writes and the SVD reads the matrix
+  // store. An entry is compared once its pair's matrix has been written.
+  bit hdata_stop;
+  bit hdata_reader_done;
+
+  task automatic hdata_traffic(input int slot, input string what);
+    int          pair;
+    int          entry;
+    int          sent;
+    int          reads;
+    int          compared;
+    logic [31:0] data;
+    reads    = 0;
+    compared = 0;
+    hdata_reader_done = 1'b0;
+    while (!hdata_stop) begin
+      pair  = $urandom_range(case_pairs[slot] - 1);
+      entry = $urandom_range(15);
+      reg_write(ADDR_HADDR, {20'd0, entry[3:0], pair[7:0]});
+      repeat (3) begin
+        sent = stream_sent[0];
+        reg_read(ADDR_HDATA, data);
+        reads++;
+        if ((case_delay[slot] + 512 * (pair + 2) + tap_last - 1) / 4 < sent) begin
+          compared++;
+          check_value(data, case_entry(slot, pair, entry),
+                      $sformatf("%s: HDATA pair %0d entry %0d", what, pair, entry));
+        end
+      end
+    end
+    note($sformatf("%s: %0d HDATA reads, %0d of them compared", what, reads, compared));
+    hdata_reader_done = 1'b1;
+  endtask
+
+  // HDATA reads aimed at the correlator's matrix writes, one in each
+  // subfield, taken at an offset from the edge at which the subfield's last
+  // word enters its input register. The first reads read the pair being
+  // written and narrow the span of offsets between one that reads the old
+  // entry and one that reads the new, which ends at the offset at which a
+  // read meets the write. The later reads read pair 0, taken in the five
+  // register clock edges' worth of offsets that start just before that
+  // offset, so that some of them wait for the write and some execute just
+  // after it.
+  localparam int AIM_SEARCH = 16;
+
+  task automatic hdata_aimed(input int slot, input realtime first_word, input string what);
+    realtime     low;
+    realtime     high;
+    realtime     subfield_end;
+    realtime     target;
+    realtime     take;
+    realtime     offset;
+    int          entry;
+    int          pair;
+    int          aimed;
+    logic [31:0] data;
+    low   = 0.0;
+    high  = 400.0;
+    aimed = 0;
+    for (int k = 0; k < case_pairs[slot] && !hdata_stop; k++) begin
+      subfield_end = first_word + ((case_delay[slot] + 512 * (k + 1) + tap_last - 1) / 4 + 1) * SAMPLE_PERIOD;
+      entry = k % 16;
+      pair  = (k < AIM_SEARCH) ? k : 0;
+      reg_write(ADDR_HADDR, {20'd0, entry[3:0], pair[7:0]});
+      if (k < AIM_SEARCH) begin
+        target = subfield_end + (low + high) / 2.0;
+        take   = last_reg_edge + $floor((target - last_reg_edge) / REG_PERIOD + 0.5) * REG_PERIOD;
+      end else begin
+        target = subfield_end + high - 1.5 * core_period;
+        take   = last_reg_edge + ($floor((target - last_reg_edge) / REG_PERIOD) + 1) * REG_PERIOD;
+      end
+      if (take - 2.0 * REG_PERIOD < $realtime)
+        continue;
+      #(take - 2.0 * REG_PERIOD + 0.5 - $realtime);
+      reg_read(ADDR_HDATA, data);
+      offset = take - subfield_end;
+      if (k < AIM_SEARCH) begin
+        if (data === case_entry(slot, k, entry))
+          high = (offset < high) ? offset : high;
+        else if (offset > low)
+          low = offset;
+      end else begin
+        aimed++;
+        check_value(data, case_entry(slot, 0, entry),
+                    $sformatf("%s: HDATA pair 0 entry %0d, taken %0.1f ns after subfield %0d ended", what, entry,
+                              offset, k));
+      end
+    end
+    note($sformatf("%s: a read meets the matrix write when taken %0.1f to %0.1f ns after the subfield ends; %0d reads aimed there",
+                   what, low, high, aimed));
+  endtask
+
+  // =========================================================================
   // Run: workload
   // =========================================================================
 
@@ -965,8 +1643,17 @@
     stream_plain();
     stream_tail_forever = 1'b1;
     field_end_capture   = 0;
+    word_mark           = 0;
     report(case_delay[0], case_pairs[0]);
     stream_launch(0, case_words[0]);
+    hdata_stop = 1'b0;
+    fork
+      begin
+        wait (word_drive_time > report_time);
+        hdata_aimed(0, word_drive_time, "workload");
+        hdata_traffic(0, "workload");
+      end
+    join_none
 
     // first core edge after the last field word entered its input register
     wait (field_end_capture > 0);
@@ -975,6 +1662,8 @@
     start_edge = $realtime;
 
     take_packet(packet, got, accept_edge, PACKET_WAIT);
+    hdata_stop = 1'b1;
+    wait (hdata_reader_done);
     stream_tail_end = 1'b1;
     wait (!stream_busy);
     checks++;
@@ -993,7 +1682,7 @@
     $display("FIGURE sample_overflows %0d", total);
     check(total == 0, $sformatf("workload: %0d sample words dropped (OVERFLOWS 0x%08h)", total, overflows));
     counters_expect(1, 0, 0, "workload");
-    reg_expect(ADDR_STATUS, 0, "workload: STATUS after the packet");
+    reg_expect(ADDR_STATUS, 32'h1 << DONE, "workload: STATUS after the packet");
   endtask
 
   // =========================================================================
@@ -1113,6 +1802,7 @@
     status_read(status);
     check(status[REFUSED] === 1'b1 && status[FIELD_ACTIVE] === 1'b0,
           $sformatf("STATUS 0x%08h after refused reports", status));
+    check(status[DONE] === 1'b0, $sformatf("STATUS 0x%08h: DONE set by refused reports", status));
 
     // a field aborted by the next report
     report(20, 4);
@@ -1125,6 +1815,7 @@
     status_read(status);
     check(status[ABORTED] === 1'b1 && status[FIELD_ACTIVE] === 1'b1,
           $sformatf("STATUS 0x%08h after a report during a field", status));
+    check(status[DONE] === 1'b0, $sformatf("STATUS 0x%08h: DONE set by an aborted field", status));
 
     // counters clear on any write, sticky bits on writing 1
     reg_write(ADDR_FIELDS, 32'h1234_5678);
@@ -1149,9 +1840,19 @@
     field(0);
     expect_packet(0, "field A, random res_ready");
     counters_expect(1, 0, 1, "field A");
-    reg_expect(ADDR_STATUS, 32'h1 << ABORTED, "STATUS after field A");
+    reg_expect(ADDR_STATUS, 32'h1 << ABORTED | 32'h1 << DONE, "STATUS after field A");
     reg_write(ADDR_STATUS, 32'h1 << ABORTED);
 
+    // DONE kept by a write of 0 and by writes of 1 to other bits
+    done_expect(1'b1, "DONE after clearing ABORTED alone");
+    reg_write(ADDR_STATUS, 32'h0);
+    done_expect(1'b1, "DONE after writing 0");
+    reg_write(ADDR_STATUS, ~(32'h1 << DONE));
+    done_expect(1'b1, "DONE after writing 1 to every other bit");
+    reg_write(ADDR_STATUS, 32'h1 << DONE);
+    reg_expect(ADDR_STATUS, 0, "STATUS after writing 1 to DONE");
+    note("DONE is write 1 to clear");
+
     // stored matrices
     pairs = case_pairs[0];
     for (int p = 0; p < pairs; p++)
@@ -1244,6 +1945,7 @@
     check(status[OVERFLOW] === 1'b1 && status[ABORTED] === 1'b1 && status[FIELD_ACTIVE] === 1'b0,
           $sformatf("STATUS 0x%08h after an overflow during a field", status));
     expect_no_packet(3000, "field aborted by an overflow");
+    done_expect(1'b0, "DONE after a field aborted by an overflow");
     reg_expect(ADDR_ABORTS, 2, "ABORTS after an overflow during a field");
     note("OVERFLOWS count, saturation and abort");
 
@@ -1255,10 +1957,12 @@
     field_and_packet(2, "small field after the overflow");
     reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after the last field");
     counters_expect(4, 0, 2, "end of run");
+    done_expect(1'b1, "DONE after the last field");
 
     // drop count across 8,192 words
     reset_all(1.0);
     reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS after the resets");
+    done_expect(1'b0, "DONE after all resets");
     dropped = 0;
     foreach (batches[b]) begin
       drop_batch(batches[b]);
@@ -1448,6 +2152,8 @@
     field_and_packet(2, "field after a packet cut by rst_core_n");
     counters_expect(1, 0, 0, "end of run");
     reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
+
+    done_across_reset(0, 2);
   endtask
 
   task automatic run_reset_sample();
@@ -1529,6 +2235,8 @@
     field_and_packet(2, "field after rst_sample_n");
     counters_expect(5, 0, 2, "end of run");
     reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
+
+    done_across_reset(1, 2);
   endtask
 
   task automatic run_reset_reg();
@@ -1613,7 +2321,11 @@
     reg_expect(ADDR_SNR, case_snr[1], "SNR at the end");
     reg_expect(ADDR_HADDR, 12'h5A3, "HADDR at the end");
     reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
-    reg_expect(ADDR_STATUS, 32'h1 << ABORTED, "STATUS at the end");
+    reg_expect(ADDR_STATUS, 32'h1 << ABORTED | 32'h1 << DONE, "STATUS at the end");
+
+    load_case(2, "tiny");
+    done_across_reset(2, 2);
+    done_write_across_reg_reset(2, 21);
   endtask
 
   // =========================================================================
@@ -2044,6 +2756,11 @@
     counters_expect(8, (tap_centre > 0) ? 4 : 3, 2, "malformed reports during a field");
     reg_expect(ADDR_OVERFLOWS, 0, "OVERFLOWS at the end");
     note("malformed reports during a field are refused and the field goes on");
+
+    // DONE on the last beat, and against a write of 1 in each nearby cycle
+    done_on_last_beat(2, 3);
+    load_case(0, "tiny");
+    done_set_meets_clear(0, 12);
   endtask
 
   // =========================================================================
@@ -2263,6 +2980,35 @@
     run_done = 1'b0;
     ready_mode = READY_ON;
     ready_permille = 500;
+    ready_limit = 0;
+    last_beat_time = 0;
+    last_core_edge = 0;
+    last_reg_edge = 0;
+    hdata_stop = 1'b1;
+    hdata_reader_done = 1'b1;
+    take_seen = 1'b0;
+    take_timed = 1'b0;
+    take_burst = 1'b0;
+    burst_armed = 1'b0;
+    burst_on = 1'b0;
+    burst_seen = 1'b0;
+    burst_hdata = 1'b0;
+    burst_take = 0;
+    burst_take_time = -1.0;
+    core_edges = 0;
+    exec_edges = 0;
+    exec_known = 1'b0;
+    hdata_counted = 0;
+    hdata_uncounted = 0;
+    hdata_cycles_worst = 0;
+    hdata_cycles_best = 0;
+    foreach (hdata_cycles_count[i])
+      hdata_cycles_count[i] = 0;
+    burst_plain_latency = 0;
+    plain_latency = 0;
+    hdata_latency = 0;
+    hdata_timed = 0;
+    hdata_untimed = 0;
     beat_count = 0;
     beats_accepted = 0;
     truncated_count = 0;
@@ -2288,6 +3034,21 @@
     wait (run_done);
 
     core_cycles(20);
+    $display("[%0t] run %s: %0d HDATA reads timed, longest %0.1f ns, %0d across a reset; longest other read %0.1f ns",
+             $time, test_name, hdata_timed, hdata_latency, hdata_untimed, plain_latency);
+    $display("[%0t] run %s: %0d HDATA reads counted in core cycles, acknowledge level %0d to %0d cycles after execution (bound %0d), %0d across a reset; execution %0d core edges after the take",
+             $time, test_name, hdata_counted, hdata_cycles_best, hdata_cycles_worst, HDATA_EXEC_CYCLES,
+             hdata_uncounted, exec_edges);
+    $display("[%0t] run %s: HDATA reads with the level after 4, 5 and 6 core cycles: %0d, %0d, %0d",
+             $time, test_name, hdata_cycles_count[4], hdata_cycles_count[5], hdata_cycles_count[6]);
+
+    // Most reads find the store free, so a run that reads HDATA must show the
+    // free-store figure. The worst case needs a matrix write and an SVD read
+    // in two successive cycles, which the runs do not produce.
+    if (hdata_counted > 0)
+      check(hdata_cycles_best == HDATA_FREE_CYCLES,
+            $sformatf("run %s: shortest HDATA acknowledge level %0d core cycles after execution, %0d with the store free",
+                      test_name, hdata_cycles_best, HDATA_FREE_CYCLES));
     $display("[%0t] run %s: %0d checks, %0d failed", $time, test_name, checks, errors);
     if (errors == 0)
       $display("BENCH PASS");
