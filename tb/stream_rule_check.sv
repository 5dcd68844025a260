// ---------------------------------------------------------------------------
// stream_rule_check.sv : AXI4-Stream rules of the packet output
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module stream_rule_check (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ts_tvalid,
  input  logic         ts_tready,
  input  logic [127:0] ts_tdata,
  input  logic [15:0]  ts_tkeep,
  input  logic         ts_tlast,
  input  logic [1:0]   ts_tid,
  input  logic         ts_tuser,
  output int           errors
);

  localparam int QUIET_EDGE = 4;
  localparam int OPEN_EDGE  = 4;
  localparam int REPORTS    = 5;

  int           low_edges;
  int           high_edges;
  logic         reset_event;
  logic         held;
  logic [147:0] held_beat;
  realtime      last_rise;
  logic         clock_seen;

  initial begin
    errors      = 0;
    low_edges   = 0;
    high_edges  = 0;
    reset_event = 1'b0;
    held        = 1'b0;
    held_beat   = '0;
    last_rise   = 0.0;
    clock_seen  = 1'b0;
  end

  always @(negedge rst_core_n) begin
    reset_event = 1'b1;
  end

  task automatic report(input string text);
    if (errors < REPORTS) begin
      $display("ERROR %t stream port: %s", $realtime, text);
    end
    errors = errors + 1;
  endtask

  // Stream outputs move only on a rising clk_core edge, also when the reset input falls between edges
  always @(posedge clk_core) begin
    last_rise  = $realtime;
    clock_seen = 1'b1;
  end

  always @(ts_tvalid or ts_tdata or ts_tkeep or ts_tlast or ts_tid or ts_tuser) begin
    if (clock_seen && $realtime != last_rise) begin
      report($sformatf("ts_tvalid %b or its beat changed %0.3f ns after the last rising clk_core edge", ts_tvalid,
                       $realtime - last_rise));
    end
  end

  always @(posedge clk_core) begin
    logic         in_reset;
    logic         exempt;
    logic [147:0] beat;

    in_reset = (rst_core_n !== 1'b1) || reset_event;
    reset_event = 1'b0;
    if (in_reset) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
    end else begin
      low_edges  = 0;
      high_edges = (high_edges < 1000) ? high_edges + 1 : high_edges;
    end
    exempt = in_reset || high_edges < OPEN_EDGE;
    beat   = {ts_tuser, ts_tlast, ts_tid, ts_tkeep, ts_tdata};

    // Quiet in reset and just after it
    if (in_reset && low_edges >= QUIET_EDGE && ts_tvalid !== 1'b0) begin
      report($sformatf("ts_tvalid %b at edge %0d after rst_core_n fell", ts_tvalid, low_edges));
    end
    if (!in_reset && high_edges < OPEN_EDGE && ts_tvalid !== 1'b0) begin
      report($sformatf("ts_tvalid %b at edge %0d after rst_core_n rose", ts_tvalid, high_edges));
    end

    // A beat offered stays offered and unchanged until it is taken
    if (!exempt) begin
      if ($isunknown(ts_tvalid)) begin
        report("ts_tvalid unknown out of reset");
      end else if (ts_tvalid && $isunknown(beat)) begin
        report($sformatf("stream beat unknown: %h", beat));
      end
      if (held && ts_tvalid !== 1'b1) begin
        report("ts_tvalid fell before the beat was taken");
      end else if (held && beat !== held_beat) begin
        report($sformatf("beat changed under back-pressure: %h, was %h", beat, held_beat));
      end
      if (ts_tvalid === 1'b1 && ts_tready !== 1'b1) begin
        held      = 1'b1;
        held_beat = beat;
      end else begin
        held = 1'b0;
      end
    end else begin
      held = 1'b0;
    end
  end

endmodule
