// ---------------------------------------------------------------------------
// bch_log.sv : BCH verdicts by discrete logarithm at decode end
// ---------------------------------------------------------------------------

module bch_log
  import bch_limits_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Decoder end
  input  logic        done,
  input  logic [12:0] done_unsat,
  input  logic [1:0]  rate,
  input  logic [1:0]  channel,
  input  logic [79:0] syndromes,

  // Verdict record, BCH codeword b in [12*b +: 12] as {failed, flip, position}
  output logic        record_request,
  output logic [95:0] record_word,
  input  logic        record_done,

  // Counter event
  output logic        event_valid,
  output logic [1:0]  event_channel,
  output logic [3:0]  event_corrected,
  output logic [3:0]  event_failed,

  output logic        active
);

  // ==========================================================================
  // Sequence over the BCH codewords
  // ==========================================================================

  // The pipeline below moves only on every second cycle, so each of its
  // register-to-register paths, the discrete-log table among them, has two
  // clock periods. A verdict needs no more speed than that.
  logic        running;
  logic        advance;
  logic [2:0]  index;
  logic [2:0]  last_index;
  logic        unsat_failed;
  logic [1:0]  channel_q;
  logic [12:0] limit;
  logic        valid1;
  logic        valid2;

  always_comb begin
    case (rate)
      2'd0:    limit = UNSAT_LIMIT_RATE_0;
      2'd1:    limit = UNSAT_LIMIT_RATE_1;
      default: limit = UNSAT_LIMIT_RATE_2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= (running | valid1 | valid2) & ~advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      index   <= '0;
    end else if (done) begin
      running <= 1'b1;
      index   <= '0;
    end else if (running & advance) begin
      index <= index + 3'd1;
      if (index == last_index) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      unsat_failed <= done_unsat > limit;
      channel_q    <= channel;
      case (rate)
        2'd0:    last_index <= 3'd3;
        2'd1:    last_index <= 3'd5;
        default: last_index <= 3'd7;
      endcase
    end
  end

  // ==========================================================================
  // Stage 1: syndrome of the BCH codeword
  // ==========================================================================

  logic       last1;
  logic [2:0] index1;
  logic [9:0] syndrome1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      last1  <= 1'b0;
    end else if (advance) begin
      valid1 <= running;
      last1  <= running & (index == last_index);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      index1    <= index;
      syndrome1 <= syndromes[10*index +: 10];
    end
  end

  // ==========================================================================
  // Stage 2: discrete logarithm
  // ==========================================================================

  logic [9:0] exponent;

  bch_log_table u_table (
    .syndrome (syndrome1),
    .exponent (exponent)
  );

  logic       last2;
  logic [2:0] index2;
  logic       zero2;
  logic [9:0] exponent2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      last2  <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
      last2  <= last1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      index2    <= index1;
      zero2     <= syndrome1 == 10'd0;
      exponent2 <= exponent;
    end
  end

  // ==========================================================================
  // Stage 3: verdict
  // ==========================================================================

  logic       failed;
  logic       corrected;
  logic [9:0] position;

  assign position  = 10'd761 - exponent2;
  assign failed    = ~zero2 & (unsat_failed | (exponent2 > 10'd761));
  assign corrected = ~zero2 & ~failed;

  logic [3:0] corrected_count;
  logic [3:0] failed_count;

  always_ff @(posedge clk) begin
    if (done) begin
      record_word     <= '0;
      corrected_count <= '0;
      failed_count    <= '0;
    end else if (advance & valid2) begin
      // Constant slices, because the variable part-select came out of netlist
      // writing as a select with a negative base, which the simulator read as 0.
      for (int slot = 0; slot < 8; slot++) begin
        if (index2 == 3'(slot)) begin
          record_word[12*slot +: 12] <= {failed, corrected & (position < 10'd752), corrected ? position : 10'd0};
        end
      end
      corrected_count              <= corrected_count + {3'd0, corrected};
      failed_count                 <= failed_count + {3'd0, failed};
    end
  end

  logic finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else begin
      finished <= advance & valid2 & last2;
    end
  end

  // ==========================================================================
  // Record write and counter event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      record_request <= 1'b0;
    end else if (finished) begin
      record_request <= 1'b1;
    end else if (record_done) begin
      record_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= finished;
    end
  end

  assign event_channel   = channel_q;
  assign event_corrected = corrected_count;
  assign event_failed    = failed_count;

  assign active = running | valid1 | valid2 | finished | record_request | event_valid;

endmodule
