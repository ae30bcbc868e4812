// ===========================================================================
// bft_result.sv : result packet assembly and output stream
// ===========================================================================

module bft_result (
  input  logic         clk,
  input  logic         rst,

  input  logic         win_valid,
  input  logic [3:0]   win_rank,
  input  logic [7:0]   win_pair,
  input  logic [31:0]  win_score,
  input  logic [127:0] win_value,
  input  logic [4:0]   win_count,

  output logic         rd_en,
  output logic         rd_sel,
  output logic [6:0]   rd_addr,
  input  logic [63:0]  rd_data,

  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  output logic         packet_pending,
  input  logic         scan_en
);

  // ==========================================================================
  // Winner record
  // ==========================================================================

  logic         record_clk;
  logic [3:0]   record_rank;
  logic [7:0]   record_pair;
  logic [31:0]  record_score;
  logic [127:0] record_value;
  logic [4:0]   record_count;

  bft_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (win_valid),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_rank  <= win_rank;
    record_pair  <= win_pair;
    record_score <= win_score;
    record_value <= win_value;
    record_count <= win_count;
  end

  // ==========================================================================
  // Beat sequencing
  // ==========================================================================

  logic [1:0] header_index;
  logic [4:0] read_index;
  logic [3:0] vector_index;
  logic       out_free;
  logic       load_header;
  logic       load_vector;
  logic       last_accept;

  // Vector word queue
  logic [63:0] queue_word;
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;
  logic        inflight;
  logic        pop;

  assign out_free    = ~res_valid | res_ready;
  assign load_header = packet_pending & (header_index != 2'd3) & out_free;
  assign load_vector = packet_pending & (header_index == 2'd3) & (queue_count != 2'd0) & out_free;
  assign last_accept = res_valid & res_ready & res_last;
  assign pop         = load_vector;

  // Reads are issued from registered state alone, which keeps res_ready off
  // the macro pins. The vector beats then run at two in three cycles.
  assign rd_en   = packet_pending & ~read_index[4] & ((queue_count + {1'b0, inflight}) < 2'd2);
  assign rd_sel  = read_index[3];
  assign rd_addr = {record_rank, read_index[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_pending <= 1'b0;
      header_index   <= 2'd3;
      read_index     <= 5'd16;
      vector_index   <= 4'd0;
      inflight       <= 1'b0;
      queue_count    <= 2'd0;
      queue_head     <= 1'b0;
      queue_tail     <= 1'b0;
    end else begin
      if (win_valid) begin
        packet_pending <= 1'b1;
      end else if (last_accept) begin
        packet_pending <= 1'b0;
      end

      if (win_valid) begin
        header_index <= 2'd0;
      end else if (load_header) begin
        header_index <= header_index + 2'd1;
      end

      if (win_valid) begin
        read_index <= 5'd0;
      end else if (rd_en) begin
        read_index <= read_index + 5'd1;
      end

      if (win_valid) begin
        vector_index <= 4'd0;
      end else if (load_vector) begin
        vector_index <= vector_index + 4'd1;
      end

      inflight    <= rd_en;
      queue_count <= queue_count + {1'b0, inflight} - {1'b0, pop};
      if (inflight) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic        slot_clk;
    logic [63:0] slot_data;

    bft_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (inflight && (queue_tail == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= rd_data;
    end
  end

  assign queue_word = queue_head ? g_queue[1].slot_data : g_queue[0].slot_data;

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [63:0] header_word;

  always_comb begin
    case (header_index)
      2'd0:    header_word = {record_score, 12'd0, record_rank, 3'd0, record_count, record_pair};
      2'd1:    header_word = record_value[63:0];
      default: header_word = record_value[127:64];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else if (out_free) begin
      res_valid <= load_header | load_vector;
      res_last  <= load_vector & (vector_index == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      res_data <= header_word;
    end else if (load_vector) begin
      res_data <= queue_word;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state can break these before the first reset, so they
  // wait for one
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // The SVD stalls its vector writes while a packet is pending, so the next
  // winner can only follow the last beat.
  winner_after_packet : assert property (@(posedge clk) disable iff (rst || !checks_on)
    win_valid |-> !packet_pending);

  queue_bounded : assert property (@(posedge clk) disable iff (rst || !checks_on)
    (queue_count + {1'b0, inflight}) <= 2'd2);

endmodule
