// ===========================================================================
// refine_probe.sv : core edge timeline of the workload's refinement
// ===========================================================================

`timescale 1ns / 1ps

// Instantiates the unchanged testbench, for diagnosis only. It reaches inside
// the block, which the sign-off bench must not do.
module refine_probe;

  bft_tb tb ();

  // =========================================================================
  // Register port and report
  // =========================================================================

  always @(posedge tb.reg_req)
    $display("PROBE %0.3f ns: register request, address 0x%03h", $realtime, tb.reg_addr);

  always @(posedge tb.sync_valid)
    $display("PROBE %0.3f ns: synchronizer report", $realtime);

  // =========================================================================
  // Core edges from the start edge
  // =========================================================================

  bit      started;
  realtime start_edge;
  int      core_edges;
  int      window_edges;

  // counted on the falling edge, so every rising edge reads its own index
  always @(negedge tb.clk_core)
    if (started)
      core_edges++;

  always @(posedge tb.clk_core) begin
    if (tb.field_end_capture > 0 && $realtime > tb.field_end_capture
        && $realtime < tb.field_end_capture + tb.SAMPLE_PERIOD + 0.0005)
      window_edges++;
    if (!started && tb.field_end_capture > 0 && $realtime > tb.field_end_capture) begin
      started    = 1'b1;
      start_edge = $realtime;
      $display("PROBE %0.3f ns: last field word captured, start edge %0.3f ns later",
               tb.field_end_capture, start_edge - tb.field_end_capture);
    end
  end

  // =========================================================================
  // Last field word through the FIFOs
  // =========================================================================

  int last_pointer [4];
  bit written [4];
  bit read_done [4];

  for (genvar c = 0; c < 4; c++) begin : g_chain
    always @(posedge tb.clk_sample)
      if (!written[c] && tb.field_end_capture > 0
          && $realtime > tb.field_end_capture + tb.SAMPLE_PERIOD - 0.0005
          && tb.dut.g_fifo[c].u_fifo.write) begin
        written[c]      = 1'b1;
        last_pointer[c] = tb.dut.g_fifo[c].u_fifo.wr_bin;
        $display("PROBE %0.3f ns: chain %0d writes the last field word at pointer %0d, %0.3f ns after the start edge",
                 $realtime, c, last_pointer[c], $realtime - start_edge);
      end

    always @(posedge tb.clk_core)
      if (written[c] && !read_done[c] && tb.dut.g_fifo[c].u_fifo.read
          && tb.dut.g_fifo[c].u_fifo.rd_bin == 7'(last_pointer[c])) begin
        read_done[c] = 1'b1;
        $display("PROBE core edge %0d: chain %0d reads the last field word", core_edges, c);
      end
  end

  // =========================================================================
  // Refinement and result
  // =========================================================================

  bit complete_seen;
  bit refine_seen;
  bit done_seen;
  bit accept_seen;

  always @(posedge tb.clk_core) begin
    if (started && !complete_seen && &tb.dut.u_corr.chain_complete) begin
      complete_seen = 1'b1;
      $display("PROBE core edge %0d: every chain complete", core_edges);
    end
    if (started && !refine_seen && tb.dut.refine_start) begin
      refine_seen = 1'b1;
      $display("PROBE core edge %0d: refinement starts", core_edges);
    end
    if (started && !done_seen && tb.dut.svd_done) begin
      done_seen = 1'b1;
      $display("PROBE core edge %0d: SVD done", core_edges);
    end
    if (started && !accept_seen && tb.res_valid && tb.res_ready && tb.res_last) begin
      accept_seen = 1'b1;
      $display("PROBE core edge %0d: last result beat accepted", core_edges);
      $display("PROBE core edges between capture and FIFO write: %0d", window_edges);
    end
  end

  // =========================================================================
  // Missing events
  // =========================================================================

  final
    if (!(written[0] && written[1] && written[2] && written[3]
          && read_done[0] && read_done[1] && read_done[2] && read_done[3] && accept_seen))
      $error("PROBE FAIL: the timeline is incomplete (run the workload test)");

endmodule
