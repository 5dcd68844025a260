// ---------------------------------------------------------------------------
// register_rule_check.sv : four-phase register handshake rules
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module register_rule_check (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors
);

  localparam int QUIET_EDGE = 4;
  localparam int OPEN_EDGE  = 4;
  localparam int ACK_CYCLES = 8;
  localparam int SETTLE     = 4;
  localparam int REPORTS    = 5;

  int          low_edges;
  int          high_edges;
  logic        port_reset_event;
  logic        core_reset_event;
  int          quiet_samples;
  logic        request_seen;
  logic        acknowledge_seen;
  logic [31:0] read_data_seen;
  logic        write_access;
  int          wait_samples;
  logic        wait_exempt;
  realtime     last_rise;
  logic        clock_seen;

  initial begin
    errors           = 0;
    low_edges        = 0;
    high_edges       = 0;
    port_reset_event = 1'b0;
    core_reset_event = 1'b0;
    quiet_samples    = 0;
    request_seen     = 1'b0;
    acknowledge_seen = 1'b0;
    read_data_seen   = '0;
    write_access     = 1'b0;
    wait_samples     = 0;
    wait_exempt      = 1'b1;
    last_rise        = 0.0;
    clock_seen       = 1'b0;
  end

  always @(negedge rst_reg_n) begin
    port_reset_event = 1'b1;
  end

  always @(negedge rst_core_n) begin
    core_reset_event = 1'b1;
  end

  task automatic report(input string text);
    if (errors < REPORTS) begin
      $display("ERROR %t register port: %s", $realtime, text);
    end
    errors = errors + 1;
  endtask

  // reg_ack and reg_rdata move only on a rising clk_reg edge, also when a reset input falls between edges
  always @(posedge clk_reg) begin
    last_rise  = $realtime;
    clock_seen = 1'b1;
  end

  always @(reg_ack or reg_rdata) begin
    if (clock_seen && $realtime != last_rise) begin
      report($sformatf("reg_ack %b or reg_rdata changed %0.3f ns after the last rising clk_reg edge", reg_ack,
                       $realtime - last_rise));
    end
  end

  always @(posedge clk_reg) begin
    logic in_reset;
    logic any_reset;

    in_reset = (rst_reg_n !== 1'b1) || port_reset_event;
    any_reset = in_reset || (rst_core_n !== 1'b1) || core_reset_event;
    port_reset_event = 1'b0;
    core_reset_event = 1'b0;
    if (in_reset) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
    end else begin
      low_edges  = 0;
      high_edges = (high_edges < 1000) ? high_edges + 1 : high_edges;
    end
    quiet_samples = any_reset ? 0 : ((quiet_samples < 1000) ? quiet_samples + 1 : quiet_samples);

    // Quiet in reset and just after it
    if (in_reset && low_edges >= QUIET_EDGE && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
      report($sformatf("reg_ack %b reg_rdata %h at edge %0d after rst_reg_n fell", reg_ack, reg_rdata, low_edges));
    end
    if (!in_reset && high_edges < OPEN_EDGE && reg_ack !== 1'b0) begin
      report($sformatf("reg_ack %b at edge %0d after rst_reg_n rose", reg_ack, high_edges));
    end

    if (!in_reset && high_edges >= OPEN_EDGE) begin
      // Handshake order
      if ($isunknown(reg_ack)) begin
        report("reg_ack unknown out of reset");
      end else if (!reg_ack && reg_rdata !== '0) begin
        report($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      end
      if (reg_ack === 1'b1 && !acknowledge_seen && request_seen !== 1'b1) begin
        report("reg_ack rose without a request");
      end
      if (reg_ack === 1'b0 && acknowledge_seen && request_seen !== 1'b0) begin
        report("reg_ack fell while reg_req was high");
      end
      if (reg_ack === 1'b1 && acknowledge_seen && reg_rdata !== read_data_seen) begin
        report($sformatf("reg_rdata changed from %h to %h while reg_ack was high", read_data_seen, reg_rdata));
      end
      if (reg_ack === 1'b1 && write_access && reg_rdata !== '0) begin
        report($sformatf("reg_rdata %h during the acknowledge of a write", reg_rdata));
      end

      // Acknowledge within ACK_CYCLES of each request edge, out of reset
      if (reg_req !== request_seen || reg_ack !== acknowledge_seen) begin
        wait_samples = 0;
        wait_exempt  = (quiet_samples < SETTLE);
      end
      if (any_reset) begin
        wait_exempt = 1'b1;
      end
      if (reg_req !== reg_ack) begin
        wait_samples = wait_samples + 1;
        if (wait_samples == ACK_CYCLES + 1 && !wait_exempt) begin
          report($sformatf("reg_ack still %b %0d clk_reg cycles after reg_req changed", reg_ack, ACK_CYCLES));
        end
      end
    end else begin
      wait_samples = 0;
      wait_exempt  = 1'b1;
    end

    if (reg_req === 1'b1 && request_seen !== 1'b1) begin
      write_access = reg_we;
    end
    request_seen     = reg_req;
    acknowledge_seen = reg_ack;
    read_data_seen   = reg_rdata;
  end

endmodule
