// ============================================================================
// bft_cap.sv : capacity score and winner
// ============================================================================

module bft_cap (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [3:0]   snr,
  input  logic         sv_valid,
  input  logic         sv_last,
  input  logic [3:0]   sv_rank,
  input  logic [7:0]   sv_pair,
  input  logic [127:0] sv_value,
  output logic         win_valid,
  output logic [3:0]   win_rank,
  output logic [7:0]   win_pair,
  output logic [31:0]  win_score,
  output logic [127:0] win_value
);

  function automatic logic [5:0] leading_one(input logic [48:0] value);
    leading_one = 6'd0;
    for (int bit_index = 0; bit_index < 49; bit_index++) begin
      if (value[bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Candidate in work
  // --------------------------------------------------------------------------

  logic [3:0]   noise;
  logic [127:0] value;
  logic [3:0]   rank;
  logic [7:0]   pair;
  logic         last;
  logic [3:0]   feed;
  logic [5:0]   step;

  // feed[j] is high while singular value j enters the pipeline, step[k] while
  // the last of them is in step k
  always_ff @(posedge clk) begin
    if (rst) begin
      feed <= 4'd0;
      step <= 6'd0;
    end else begin
      feed <= {feed[2:0], sv_valid};
      step <= {step[4:0], feed[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      noise <= snr;
    end
    if (sv_valid) begin
      value <= sv_value;
      rank  <= sv_rank;
      pair  <= sv_pair;
      last  <= sv_last;
    end
  end

  // --------------------------------------------------------------------------
  // Square of each singular value, noise added
  // --------------------------------------------------------------------------

  logic [23:0] root;

  always_ff @(posedge clk) begin
    root <= feed[0] ? value[31:8]
          : feed[1] ? value[63:40]
          : feed[2] ? value[95:72]
          : value[127:104];
  end

  // The square is registered as three partial products of the root halves
  // h and l, which the noise sum then adds, so the score keeps its latency.
  logic [23:0] h_h;
  logic [23:0] h_l;
  logic [23:0] l_l;

  always_ff @(posedge clk) begin
    h_h <= root[23:12] * root[23:12];
    h_l <= root[23:12] * root[11:0];
    l_l <= root[11:0] * root[11:0];
  end

  logic [48:0] power;

  always_ff @(posedge clk) begin
    power <= {1'b0, h_h, 24'd0} + {12'd0, h_l, 13'd0} + 49'(l_l) + (49'd1 << (5'd16 + 5'(noise)));
  end

  // --------------------------------------------------------------------------
  // Logarithm
  // --------------------------------------------------------------------------

  logic [48:0] power_1;
  logic [5:0]  top;

  always_ff @(posedge clk) begin
    power_1 <= power;
    top     <= leading_one(power);
  end

  logic [48:0] aligned;
  logic [5:0]  index;
  logic [9:0]  log_value;

  assign aligned = power_1 << (6'd48 - top);
  assign index   = aligned[47:42];

  always_comb begin
    case (index)
      // log table begin
      6'd0 : log_value = 10'd11;
      6'd1 : log_value = 10'd34;
      6'd2 : log_value = 10'd57;
      6'd3 : log_value = 10'd79;
      6'd4 : log_value = 10'd100;
      6'd5 : log_value = 10'd122;
      6'd6 : log_value = 10'd143;
      6'd7 : log_value = 10'd164;
      6'd8 : log_value = 10'd184;
      6'd9 : log_value = 10'd204;
      6'd10: log_value = 10'd224;
      6'd11: log_value = 10'd244;
      6'd12: log_value = 10'd264;
      6'd13: log_value = 10'd283;
      6'd14: log_value = 10'd302;
      6'd15: log_value = 10'd320;
      6'd16: log_value = 10'd339;
      6'd17: log_value = 10'd357;
      6'd18: log_value = 10'd375;
      6'd19: log_value = 10'd393;
      6'd20: log_value = 10'd411;
      6'd21: log_value = 10'd428;
      6'd22: log_value = 10'd445;
      6'd23: log_value = 10'd462;
      6'd24: log_value = 10'd479;
      6'd25: log_value = 10'd495;
      6'd26: log_value = 10'd512;
      6'd27: log_value = 10'd528;
      6'd28: log_value = 10'd544;
      6'd29: log_value = 10'd560;
      6'd30: log_value = 10'd576;
      6'd31: log_value = 10'd591;
      6'd32: log_value = 10'd607;
      6'd33: log_value = 10'd622;
      6'd34: log_value = 10'd637;
      6'd35: log_value = 10'd652;
      6'd36: log_value = 10'd667;
      6'd37: log_value = 10'd681;
      6'd38: log_value = 10'd696;
      6'd39: log_value = 10'd710;
      6'd40: log_value = 10'd724;
      6'd41: log_value = 10'd738;
      6'd42: log_value = 10'd752;
      6'd43: log_value = 10'd766;
      6'd44: log_value = 10'd780;
      6'd45: log_value = 10'd793;
      6'd46: log_value = 10'd807;
      6'd47: log_value = 10'd820;
      6'd48: log_value = 10'd833;
      6'd49: log_value = 10'd846;
      6'd50: log_value = 10'd859;
      6'd51: log_value = 10'd872;
      6'd52: log_value = 10'd885;
      6'd53: log_value = 10'd898;
      6'd54: log_value = 10'd910;
      6'd55: log_value = 10'd922;
      6'd56: log_value = 10'd935;
      6'd57: log_value = 10'd947;
      6'd58: log_value = 10'd959;
      6'd59: log_value = 10'd971;
      6'd60: log_value = 10'd983;
      6'd61: log_value = 10'd995;
      6'd62: log_value = 10'd1007;
      6'd63: log_value = 10'd1018;
      // log table end
      default: log_value = 10'd0;
    endcase
  end

  logic [14:0] term;
  logic [16:0] score;

  always_ff @(posedge clk) begin
    term <= 15'({top - 6'd16 - 6'(noise), 10'd0}) + 15'(log_value);
  end

  // --------------------------------------------------------------------------
  // Score and winner
  // --------------------------------------------------------------------------

  // The first term reaches the sum in step 1, and the sum is complete in step 5.
  always_ff @(posedge clk) begin
    score <= (step[1] ? 17'd0 : score) + 17'(term);
  end

  logic        best_valid;
  logic [16:0] best_score;
  logic        better;

  assign better = !best_valid || score > best_score || (score == best_score && rank < win_rank);

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      win_valid  <= 1'b0;
    end else begin
      win_valid <= step[5] && last;
      if (start) begin
        best_valid <= 1'b0;
      end else if (step[5] && better) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[5] && better) begin
      best_score <= score;
      win_rank   <= rank;
      win_pair   <= pair;
      win_value  <= value;
    end
  end

  assign win_score = {15'd0, best_score};

  // A random start state can break these before the first reset, so they
  // wait for one
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  sv_while_scoring : assert property (@(posedge clk) disable iff (rst || !checks_on) sv_valid |-> (feed == 4'd0 && step[5:0] == 6'd0));

endmodule
