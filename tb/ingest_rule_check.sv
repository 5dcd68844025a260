// ---------------------------------------------------------------------------
// ingest_rule_check.sv : LLR port rules across resets and codewords
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module ingest_rule_check (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       llr_valid,
  input  logic       llr_ready,
  input  logic [1:0] llr_channel,
  input  logic       llr_frame_start,
  output int         errors
);

  localparam int QUIET_EDGE = 4;
  localparam int OPEN_EDGE  = 4;
  localparam int READY_EDGE = 8;
  localparam int BEATS      = 59;
  localparam int REPORTS    = 5;

  typedef enum logic [1:0] {
    HUNTING,
    AT_BEAT_0,
    INSIDE
  } alignment_t;

  int         low_edges;
  int         high_edges;
  logic       reset_event;
  alignment_t alignment;
  int         beat;
  logic [1:0] channel;
  realtime    last_rise;
  logic       clock_seen;

  initial begin
    errors      = 0;
    low_edges   = 0;
    high_edges  = 0;
    reset_event = 1'b0;
    alignment   = HUNTING;
    beat        = 0;
    channel     = '0;
    last_rise   = 0.0;
    clock_seen  = 1'b0;
  end

  // A reset pulse shorter than a cycle still counts
  always @(negedge rst_core_n) begin
    reset_event = 1'b1;
  end

  task automatic report(input string text);
    if (errors < REPORTS) begin
      $display("ERROR %t LLR port: %s", $realtime, text);
    end
    errors = errors + 1;
  endtask

  // llr_ready moves only on a rising clk_core edge, also when the reset input falls between edges
  always @(posedge clk_core) begin
    last_rise  = $realtime;
    clock_seen = 1'b1;
  end

  always @(llr_ready) begin
    if (clock_seen && $realtime != last_rise) begin
      report($sformatf("llr_ready changed to %b %0.3f ns after the last rising clk_core edge", llr_ready,
                       $realtime - last_rise));
    end
  end

  always @(posedge clk_core) begin
    logic in_reset;
    logic transfer;

    // Edges since the reset input fell or rose
    in_reset = (rst_core_n !== 1'b1) || reset_event;
    reset_event = 1'b0;
    if (in_reset) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
    end else begin
      low_edges  = 0;
      high_edges = (high_edges < 1000) ? high_edges + 1 : high_edges;
    end

    // Quiet in reset, open on time after it
    if (in_reset && low_edges >= QUIET_EDGE && llr_ready !== 1'b0) begin
      report($sformatf("llr_ready %b at edge %0d after rst_core_n fell", llr_ready, low_edges));
    end
    if (!in_reset && high_edges < OPEN_EDGE && llr_ready !== 1'b0) begin
      report($sformatf("llr_ready %b at edge %0d after rst_core_n rose", llr_ready, high_edges));
    end
    if (!in_reset && high_edges == READY_EDGE && llr_ready !== 1'b1) begin
      report($sformatf("llr_ready %b at edge %0d after rst_core_n rose", llr_ready, high_edges));
    end
    if (!in_reset && high_edges >= OPEN_EDGE && $isunknown(llr_ready)) begin
      report("llr_ready unknown out of reset");
    end

    // Beats 1 to 58 are never held
    if (!in_reset && high_edges >= OPEN_EDGE && alignment == INSIDE && llr_ready !== 1'b1) begin
      report($sformatf("llr_ready low before beat %0d of a codeword of channel %0d", beat, channel));
    end

    // Codeword count, as the ingest keeps it
    transfer = (llr_valid === 1'b1) && (llr_ready === 1'b1);
    if (in_reset) begin
      alignment = HUNTING;
    end else if (transfer) begin
      case (alignment)
        HUNTING: begin
          if (llr_frame_start) begin
            alignment = INSIDE;
            beat      = 1;
            channel   = llr_channel;
          end
        end
        AT_BEAT_0: begin
          alignment = INSIDE;
          beat      = 1;
          channel   = llr_channel;
        end
        default: begin
          if (llr_frame_start) begin
            beat    = 1;
            channel = llr_channel;
          end else if (llr_channel != channel) begin
            alignment = HUNTING;
          end else if (beat == BEATS - 1) begin
            alignment = AT_BEAT_0;
          end else begin
            beat = beat + 1;
          end
        end
      endcase
    end
  end

endmodule
