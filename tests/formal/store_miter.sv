// ===========================================================================
// store_miter.sv : frozen and mutant store with the register port
// ===========================================================================

`include "store_level.svh"

`ifdef WIDE_STORE
`define PART g_macro
`else
`define PART g_bank
`endif

module store_miter #(
`ifdef WIDE_STORE
  parameter int PARTS = 2
`else
  parameter int PARTS = 8
`endif
) (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst,
  input  logic         link_rst,

  input  logic         wr_en,
  input  logic [7:0]   wr_pair,
  input  logic [511:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_pair,

  input  logic         reg_rst,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,

  input  logic         field_active,
  input  logic         refine_busy,
  input  logic         packet_pending,
`ifdef PACKET_DONE
  input  logic         packet_done,
`endif
  input  logic         event_field,
  input  logic         event_refused,
  input  logic         event_abort,
  input  logic [3:0]   overflow,
  input  logic [63:0]  drops,

  input  logic [511:0] word
);

  localparam int WIDTH = 512 / PARTS;

  // ---------------------------------------------------------------------------
  // Frozen and mutant copies
  // ---------------------------------------------------------------------------

  logic         host_req_f,   host_req_m;
  logic [7:0]   host_pair_f,  host_pair_m;
  logic [3:0]   host_entry_f, host_entry_m;
  logic         host_ack_f,   host_ack_m;
  logic [31:0]  host_data_f,  host_data_m;
  logic [511:0] rd_data_f,    rd_data_m;

  // The register clock half is cut from both copies at the signals that the
  // core half reads, which are then free and alike in both. That covers
  // every register clock and host, and holds while the core halves agree.
  bft_regs #(.TAPS(2)) u_regs_f (
    .clk_reg (clk_reg), .reg_rst (reg_rst), .reg_req (reg_req), .reg_we (reg_we),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_ack (), .reg_rdata (),
    .clk (clk), .rst (rst), .link_rst (link_rst),
    .sweeps (), .scale (), .snr (),
    .field_active (field_active), .refine_busy (refine_busy), .packet_pending (packet_pending),
`ifdef PACKET_DONE
    .packet_done (packet_done),
`endif
    .event_field (event_field), .event_refused (event_refused), .event_abort (event_abort),
    .overflow (overflow), .drops (drops),
    .host_req (host_req_f), .host_pair (host_pair_f), .host_entry (host_entry_f),
    .host_ack (host_ack_f), .host_data (host_data_f)
  );

  bft_regs #(.TAPS(2)) u_regs_m (
    .clk_reg (clk_reg), .reg_rst (reg_rst), .reg_req (reg_req), .reg_we (reg_we),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_ack (), .reg_rdata (),
    .clk (clk), .rst (rst), .link_rst (link_rst),
    .sweeps (), .scale (), .snr (),
    .field_active (field_active), .refine_busy (refine_busy), .packet_pending (packet_pending),
`ifdef PACKET_DONE
    .packet_done (packet_done),
`endif
    .event_field (event_field), .event_refused (event_refused), .event_abort (event_abort),
    .overflow (overflow), .drops (drops),
    .host_req (host_req_m), .host_pair (host_pair_m), .host_entry (host_entry_m),
    .host_ack (host_ack_m), .host_data (host_data_m)
  );

  bft_hstore u_store_f (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .wr_en (wr_en), .wr_pair (wr_pair), .wr_data (wr_data),
    .rd_en (rd_en), .rd_pair (rd_pair), .rd_data (rd_data_f),
    .host_req (host_req_f), .host_pair (host_pair_f), .host_entry (host_entry_f),
    .host_ack (host_ack_f), .host_data (host_data_f)
  );

  `MUTANT u_store_m (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .wr_en (wr_en), .wr_pair (wr_pair), .wr_data (wr_data),
    .rd_en (rd_en), .rd_pair (rd_pair), .rd_data (rd_data_m),
    .host_req (host_req_m), .host_pair (host_pair_m), .host_entry (host_entry_m),
    .host_ack (host_ack_m), .host_data (host_data_m)
  );

  // ---------------------------------------------------------------------------
  // Power-up, reset and free values
  // ---------------------------------------------------------------------------

  logic started = 1'b0;
  logic capture;

  // The SVD captures the store's data only in the cycle after its read,
  // which store_capture.sv proves on the sequencer and the preload.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    capture <= rd_en;
  end

  // Both copies power up in the same state, and the core domain and the
  // handshake start in reset.
  always_comb begin
    assume (u_regs_m.req_level == u_regs_f.req_level);
    assume (u_regs_m.hold_we == u_regs_f.hold_we);
    assume (u_regs_m.hold_index == u_regs_f.hold_index);
    assume (u_regs_m.hold_wdata == u_regs_f.hold_wdata);
    if (!started) begin
      assume (rst && link_rst);
      assume (u_store_m.host_wait == u_store_f.host_wait);
      assume (u_store_m.host_ack == u_store_f.host_ack);
      assume (u_store_m.host_data == u_store_f.host_data);
      assume (rd_data_m == rd_data_f);
      `include "store_regs_couple.svh"
`ifdef CAPTURE_ALWAYS
      // wrong input: no acknowledge at power-up, so the trace shows a read
      assume (!u_store_f.host_ack);
`endif
    end
  end

  // The macros of both copies hold the same words, since their writes are
  // alike, so two reads of one address in one cycle return the same word.
  // Both copies of a macro therefore read the same free word.
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    assign u_store_f.`PART[part].u_ram.word = word[WIDTH*part +: WIDTH];
    assign u_store_m.`PART[part].u_ram.word = word[WIDTH*part +: WIDTH];

    always_comb begin
      if (started) begin
        assert ((u_store_f.`PART[part].u_ram.ce && u_store_f.`PART[part].u_ram.we)
                == (u_store_m.`PART[part].u_ram.ce && u_store_m.`PART[part].u_ram.we));
        if (u_store_f.`PART[part].u_ram.ce && u_store_f.`PART[part].u_ram.we) begin
          assert (u_store_f.`PART[part].u_ram.addr == u_store_m.`PART[part].u_ram.addr);
          assert (u_store_f.`PART[part].u_ram.wdata == u_store_m.`PART[part].u_ram.wdata);
        end
        if (u_store_f.`PART[part].u_ram.ce && u_store_m.`PART[part].u_ram.ce) begin
          assert (u_store_f.`PART[part].u_ram.addr == u_store_m.`PART[part].u_ram.addr);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // What the rest of the block sees
  // ---------------------------------------------------------------------------

  // Every register of the core half is equal, so the register clock half
  // and the rest of the block see the same values. The SVD sees the same
  // data in every cycle that it captures.
  always_comb begin
    if (started) begin
      `include "store_regs_equal.svh"
`ifdef CAPTURE_ALWAYS
      assert (rd_data_f == rd_data_m);
`else
      if (capture) begin
        assert (rd_data_f == rd_data_m);
      end
`endif
    end
  end

endmodule
