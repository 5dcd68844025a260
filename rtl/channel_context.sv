// ---------------------------------------------------------------------------
// channel_context.sv : per-channel frame position and codeword descriptor
// ---------------------------------------------------------------------------

module channel_context (
  input  logic       clk,
  input  logic       rst,

  // Beat 0 under evaluation
  input  logic       evaluate,
  input  logic       lose_count,
  input  logic [1:0] channel,
  input  logic [1:0] rate,
  input  logic [2:0] qam,
  input  logic       frame_start,
  input  logic [3:0] channel_enable,

  // Outcome
  output logic       load,
  output logic       error,
  output logic [4:0] start_index,
  output logic       has_reset,
  output logic [2:0] reset_at
);

  // Per-channel state, with a flag for the last codeword of a frame group
  // kept beside the index so that beat 0 needs no comparison with the group size
  logic [3:0] position_valid;
  logic [2:0] stored_qam [4];
  logic [2:0] group_index [4];
  logic [3:0] group_end;

  function automatic logic [2:0] group_size(input logic [2:0] constellation);
    case (constellation)
      3'd2:    return 3'd2;
      3'd3:    return 3'd5;
      3'd4:    return 3'd3;
      default: return 3'd1;
    endcase
  endfunction

  // State of the addressed channel
  logic       known;
  logic [2:0] qam_now;
  logic [2:0] index_next;

  assign known      = position_valid[channel] & ~lose_count;
  assign qam_now    = stored_qam[channel];
  assign index_next = group_index[channel] + 3'd1;

  // Format check
  logic format_bad;

  assign format_bad = (rate == 2'd3) | (qam > 3'd4) | ((qam == 3'd0) & (rate != 2'd2));

  // Beat 0 rules, in priority order
  logic disabled;
  logic continues;
  logic count_bad;

  assign disabled  = ~channel_enable[channel];
  assign continues = ~disabled & ~format_bad & ~frame_start & known;
  assign count_bad = continues & (group_end[channel] | (qam != qam_now));

  assign load  = ~disabled & ~format_bad & (frame_start | (continues & ~count_bad));
  assign error = ~disabled & (format_bad | count_bad);

  // State update
  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= '0;
    end else begin
      if (lose_count) begin
        position_valid <= '0;
      end
      if (evaluate) begin
        position_valid[channel] <= load;
      end
    end
  end

  logic [2:0] index_loaded;

  assign index_loaded = frame_start ? 3'd0 : index_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        stored_qam[c]  <= '0;
        group_index[c] <= '0;
        group_end[c]   <= 1'b0;
      end
    end else if (evaluate & load) begin
      stored_qam[channel]  <= qam;
      group_index[channel] <= index_loaded;
      group_end[channel]   <= (index_loaded + 3'd1) == group_size(qam);
    end
  end

  // Scrambler start of the codeword, with nb BCH codewords per codeword
  logic [3:0] nb;
  logic [4:0] two_nb;

  always_comb begin
    case (rate)
      2'd0:    nb = 4'd4;
      2'd1:    nb = 4'd6;
      default: nb = 4'd8;
    endcase
  end

  assign two_nb = {nb, 1'b0};

  always_comb begin
    start_index = '0;
    has_reset   = 1'b0;
    reset_at    = nb[3:1];
    case (qam)
      3'd0: begin
        has_reset = 1'b1;
      end
      3'd2, 3'd4: begin
        if (index_loaded == 3'd1) begin
          start_index = {1'b0, nb};
        end
        if (index_loaded == 3'd2) begin
          start_index = two_nb;
        end
      end
      3'd3: begin
        case (index_loaded)
          3'd1: start_index = {1'b0, nb};
          3'd2: begin
            start_index = two_nb;
            has_reset   = 1'b1;
          end
          3'd3: start_index = {2'b00, nb[3:1]};
          3'd4: start_index = {2'b00, nb[3:1]} + {1'b0, nb};
          default: start_index = '0;
        endcase
      end
      default: start_index = '0;
    endcase
  end

endmodule
