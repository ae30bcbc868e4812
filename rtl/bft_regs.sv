// ===========================================================================
// bft_regs.sv : register port handshake and register file
// ===========================================================================

module bft_regs #(
  parameter int         TAPS      = 4,
  parameter logic [3:0] SNR_RESET = 4'd8
) (
  input  logic        clk_reg,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,

  output logic [2:0]  sweeps,
  output logic [1:0]  scale,
  output logic [3:0]  snr,

  input  logic        field_active,
  input  logic        refine_busy,
  input  logic        packet_pending,
  input  logic        event_field,
  input  logic        event_refused,
  input  logic        event_abort,
  input  logic [3:0]  overflow,
  input  logic [63:0] drops,

  output logic        host_req,
  output logic [7:0]  host_pair,
  output logic [3:0]  host_entry,
  input  logic        host_ack,
  input  logic [31:0] host_data
);

  // Word addresses
  localparam logic [9:0] INDEX_ID        = 10'h000;
  localparam logic [9:0] INDEX_SWEEPS    = 10'h001;
  localparam logic [9:0] INDEX_SCALE     = 10'h002;
  localparam logic [9:0] INDEX_SNR       = 10'h003;
  localparam logic [9:0] INDEX_STATUS    = 10'h004;
  localparam logic [9:0] INDEX_FIELDS    = 10'h005;
  localparam logic [9:0] INDEX_REFUSED   = 10'h006;
  localparam logic [9:0] INDEX_ABORTS    = 10'h007;
  localparam logic [9:0] INDEX_OVERFLOWS = 10'h008;
  localparam logic [9:0] INDEX_HADDR     = 10'h00C;
  localparam logic [9:0] INDEX_HDATA     = 10'h00D;

  localparam logic [31:0] ID_VALUE = {28'hBF70000, 4'(TAPS)};

  // ==========================================================================
  // Register clock half
  // ==========================================================================

  typedef enum logic [1:0] {
    HOST_WAIT,
    HOST_IDLE,
    HOST_BUSY,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  logic        req_level;
  logic        ack_level;
  logic        ack_seen;
  logic        core_ready;
  logic        ready_seen;
  logic        hold_we;
  logic [9:0]  hold_index;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic        host_take;
  logic        host_finish;

  bft_sync u_sync_ack (
    .clk (clk_reg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  bft_sync u_sync_ready (
    .clk (clk_reg),
    .d   (core_ready),
    .q   (ready_seen)
  );

  assign host_take   = (host_state == HOST_IDLE) & reg_req;
  assign host_finish = (host_state == HOST_BUSY) & ready_seen & ack_seen;

  // A new request waits until the core half is out of reset and the last
  // acknowledge level has gone low, so a stale level is never taken as an
  // answer.
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      host_state <= HOST_WAIT;
      req_level  <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      case (host_state)
        HOST_WAIT: begin
          if (ready_seen && !ack_seen) begin
            host_state <= HOST_IDLE;
          end
        end
        HOST_IDLE: begin
          if (reg_req) begin
            req_level  <= 1'b1;
            host_state <= HOST_BUSY;
          end
        end
        HOST_BUSY: begin
          if (!ready_seen) begin
            req_level  <= 1'b0;
            host_state <= HOST_WAIT;
          end else if (ack_seen) begin
            req_level  <= 1'b0;
            reg_ack    <= 1'b1;
            host_state <= HOST_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            host_state <= HOST_WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (host_take) begin
      hold_we    <= reg_we;
      hold_index <= reg_addr[11:2];
      hold_wdata <= reg_wdata;
    end
    if (host_finish) begin
      reg_rdata <= core_rdata;
    end
  end

  // ==========================================================================
  // Core clock half
  // ==========================================================================

  typedef enum logic [2:0] {
    LINK_WAIT,
    LINK_IDLE,
    LINK_EXEC,
    LINK_HDATA,
    LINK_ACK
  } link_state_t;

  link_state_t link_state;
  logic        req_seen;
  logic        cmd_we;
  logic [9:0]  cmd_index;
  logic [31:0] cmd_wdata;

  bft_sync u_sync_req (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  // The request fields are copied straight from the register clock flops,
  // which hold still from req_level rising until the acknowledge returns.
  always_ff @(posedge clk) begin
    if (link_state == LINK_IDLE && req_seen) begin
      cmd_we    <= hold_we;
      cmd_index <= hold_index;
      cmd_wdata <= hold_wdata;
    end
  end

  // Address decode
  logic sel_id;
  logic sel_sweeps;
  logic sel_scale;
  logic sel_snr;
  logic sel_status;
  logic sel_fields;
  logic sel_refused;
  logic sel_aborts;
  logic sel_overflows;
  logic sel_haddr;
  logic sel_hdata;
  logic exec;
  logic write;

  assign sel_id        = cmd_index == INDEX_ID;
  assign sel_sweeps    = cmd_index == INDEX_SWEEPS;
  assign sel_scale     = cmd_index == INDEX_SCALE;
  assign sel_snr       = cmd_index == INDEX_SNR;
  assign sel_status    = cmd_index == INDEX_STATUS;
  assign sel_fields    = cmd_index == INDEX_FIELDS;
  assign sel_refused   = cmd_index == INDEX_REFUSED;
  assign sel_aborts    = cmd_index == INDEX_ABORTS;
  assign sel_overflows = cmd_index == INDEX_OVERFLOWS;
  assign sel_haddr     = cmd_index == INDEX_HADDR;
  assign sel_hdata     = cmd_index == INDEX_HDATA;

  assign exec  = link_state == LINK_EXEC;
  assign write = exec & cmd_we;

  // Handshake state
  always_ff @(posedge clk) begin
    if (link_rst) begin
      link_state <= LINK_WAIT;
      ack_level  <= 1'b0;
      core_ready <= 1'b0;
      host_req   <= 1'b0;
    end else begin
      case (link_state)
        LINK_WAIT: begin
          if (!req_seen) begin
            core_ready <= 1'b1;
            link_state <= LINK_IDLE;
          end
        end
        LINK_IDLE: begin
          if (req_seen) begin
            link_state <= LINK_EXEC;
          end
        end
        LINK_EXEC: begin
          if (!cmd_we && sel_hdata) begin
            host_req   <= 1'b1;
            link_state <= LINK_HDATA;
          end else begin
            ack_level  <= 1'b1;
            link_state <= LINK_ACK;
          end
        end
        LINK_HDATA: begin
          if (host_ack) begin
            host_req   <= 1'b0;
            ack_level  <= 1'b1;
            link_state <= LINK_ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            ack_level  <= 1'b0;
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        sweeps_ok;
  logic [11:0] haddr;

  assign sweeps_ok = (cmd_wdata >= 32'd1) && (cmd_wdata <= 32'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeps <= 3'd4;
      scale  <= 2'd3;
      snr    <= SNR_RESET;
      haddr  <= 12'd0;
    end else if (write) begin
      if (sel_sweeps && sweeps_ok) begin
        sweeps <= cmd_wdata[2:0];
      end
      if (sel_scale) begin
        scale <= cmd_wdata[1:0];
      end
      if (sel_snr) begin
        snr <= cmd_wdata[3:0];
      end
      if (sel_haddr) begin
        haddr <= cmd_wdata[11:0];
      end
    end
  end

  assign host_pair  = haddr[7:0];
  assign host_entry = haddr[11:8];

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  logic        sticky_aborted;
  logic        sticky_refused;
  logic        sticky_cfg_error;
  logic        sticky_overflow;
  logic        clear_status;
  logic        cfg_error;
  logic [15:0] count_fields;
  logic [15:0] count_refused;
  logic [15:0] count_aborts;
  logic [31:0] count_overflows;

  assign clear_status = write & sel_status;
  assign cfg_error    = write & sel_sweeps & ~sweeps_ok;

  // A set in the cycle of a write of 1 wins over the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_aborted   <= 1'b0;
      sticky_refused   <= 1'b0;
      sticky_cfg_error <= 1'b0;
      sticky_overflow  <= 1'b0;
    end else begin
      sticky_aborted   <= (sticky_aborted & ~(clear_status & cmd_wdata[8])) | event_abort;
      sticky_refused   <= (sticky_refused & ~(clear_status & cmd_wdata[9])) | event_refused;
      sticky_cfg_error <= (sticky_cfg_error & ~(clear_status & cmd_wdata[10])) | cfg_error;
      sticky_overflow  <= (sticky_overflow & ~(clear_status & cmd_wdata[11])) | (|overflow);
    end
  end

  // A clear in the cycle of an increment wins.
  always_ff @(posedge clk) begin
    if (rst || (write && sel_fields)) begin
      count_fields <= '0;
    end else if (event_field && count_fields != '1) begin
      count_fields <= count_fields + 16'd1;
    end

    if (rst || (write && sel_refused)) begin
      count_refused <= '0;
    end else if (event_refused && count_refused != '1) begin
      count_refused <= count_refused + 16'd1;
    end

    if (rst || (write && sel_aborts)) begin
      count_aborts <= '0;
    end else if (event_abort && count_aborts != '1) begin
      count_aborts <= count_aborts + 16'd1;
    end
  end

  // A FIFO reports every drop of a stopped core clock in one cycle.
  for (genvar chain = 0; chain < 4; chain++) begin : g_overflow
    logic [16:0] sum;

    assign sum = {9'd0, count_overflows[8*chain +: 8]} + {1'b0, drops[16*chain +: 16]};

    always_ff @(posedge clk) begin
      if (rst || (write && sel_overflows)) begin
        count_overflows[8*chain +: 8] <= '0;
      end else if (overflow[chain]) begin
        count_overflows[8*chain +: 8] <= (sum > 17'd255) ? 8'd255 : sum[7:0];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {20'd0,
                        sticky_overflow, sticky_cfg_error, sticky_refused, sticky_aborted,
                        5'd0,
                        packet_pending, refine_busy, field_active};

  always_comb begin
    read_word = '0;
    if (sel_id)        read_word = read_word | ID_VALUE;
    if (sel_sweeps)    read_word = read_word | {29'd0, sweeps};
    if (sel_scale)     read_word = read_word | {30'd0, scale};
    if (sel_snr)       read_word = read_word | {28'd0, snr};
    if (sel_status)    read_word = read_word | status_word;
    if (sel_fields)    read_word = read_word | {16'd0, count_fields};
    if (sel_refused)   read_word = read_word | {16'd0, count_refused};
    if (sel_aborts)    read_word = read_word | {16'd0, count_aborts};
    if (sel_overflows) read_word = read_word | count_overflows;
    if (sel_haddr)     read_word = read_word | {20'd0, haddr};
  end

  always_ff @(posedge clk) begin
    if (exec && !cmd_we) begin
      core_rdata <= read_word;
    end else if (link_state == LINK_HDATA && host_ack) begin
      core_rdata <= host_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state can break these before the first reset, so they
  // wait for one
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      checks_on <= 1'b1;
    end
  end


  host_ack_expected : assert property (@(posedge clk) disable iff (link_rst || !checks_on)
    host_ack |-> host_req);

endmodule
