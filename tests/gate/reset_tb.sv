// ---------------------------------------------------------------------------
// reset_tb.sv : control outputs known after reset, from X
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real FAB_PERIOD_NS  = 1.25;
  localparam real REG_PERIOD_NS  = 10.0;
  localparam real RESET_NS       = 200.0;
  localparam real PASS_START_NS  = 20.3;
  localparam int  CORE_CYCLES    = 400;
  localparam int  REG_CYCLES     = 40;

  // ==========================================================================
  // Block in functional mode, idle ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [634:0] llr_data = '0;
  logic [1:0]   llr_channel = '0;
  logic [1:0]   llr_rate = '0;
  logic [2:0]   llr_qam = '0;
  logic         llr_frame_start = 1'b0;
  logic         ts_tvalid;
  logic         ts_tready = 1'b1;
  logic [127:0] ts_tdata;
  logic [15:0]  ts_tkeep;
  logic         ts_tlast;
  logic [1:0]   ts_tid;
  logic         ts_tuser;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [287:0] pass_in = 'x;
  logic [287:0] pass_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(FAB_PERIOD_NS / 2)  clk_fab  = ~clk_fab;
  always #(REG_PERIOD_NS / 2)  clk_reg  = ~clk_reg;

  dtmb_fec dut (.*);

  int unknown_core;
  int unknown_reg;
  int unknown_pass;
  int pass_checked;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both resets fall at time 0 and rise apart, off every clock edge.

  initial begin
    #(RESET_NS);
    rst_reg_n = 1'b1;
    #(3.1);
    rst_core_n = 1'b1;
  end

  // ==========================================================================
  // Control outputs after each reset ends
  // ==========================================================================

  logic [21:0] core_controls;
  assign core_controls = {llr_ready, ts_tvalid, ts_tlast, ts_tuser, ts_tkeep, ts_tid};

  initial begin
    unknown_core = 0;
    wait (rst_core_n === 1'b1);
    repeat (CORE_CYCLES) begin
      @(negedge clk_core);
      if ($isunknown(core_controls)) begin
        unknown_core++;
        if (unknown_core <= 5) begin
          $display("%0.3f ns: llr_ready %b ts_tvalid %b ts_tlast %b ts_tuser %b ts_tkeep %h ts_tid %b",
                   $realtime, llr_ready, ts_tvalid, ts_tlast, ts_tuser, ts_tkeep, ts_tid);
        end
      end
    end
  end

  initial begin
    unknown_reg = 0;
    wait (rst_reg_n === 1'b1);
    repeat (REG_CYCLES) begin
      @(negedge clk_reg);
      if ($isunknown(reg_ack)) begin
        unknown_reg++;
        if (unknown_reg <= 5) begin
          $display("%0.3f ns: reg_ack %b", $realtime, reg_ack);
        end
      end
    end
  end

  // ==========================================================================
  // Pass-through from its first driven word
  // ==========================================================================
  // clk_fab runs through the reset. pass_in stays undriven until
  // PASS_START_NS, and every word must leave pass_out two clk_fab edges later.

  logic [287:0] driven [$];

  initial begin
    unknown_pass = 0;
    pass_checked = 0;
    #(PASS_START_NS);
    @(negedge clk_fab);
    forever begin
      for (int word = 0; word < 9; word++) begin
        pass_in[32 * word +: 32] = $urandom;
      end
      driven.push_back(pass_in);
      @(negedge clk_fab);
      if (driven.size() == 2) begin
        pass_checked++;
        if (pass_out !== driven.pop_front()) begin
          unknown_pass++;
          if (unknown_pass <= 5) begin
            $display("%0.3f ns: pass_out %h", $realtime, pass_out);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    #((REG_CYCLES + 2) * REG_PERIOD_NS);
    $display("core controls unknown in %0d of %0d clk_core cycles after reset", unknown_core, CORE_CYCLES);
    $display("reg_ack unknown in %0d of %0d clk_reg cycles after reset", unknown_reg, REG_CYCLES);
    $display("pass_out wrong or unknown in %0d of %0d clk_fab cycles", unknown_pass, pass_checked);
    if (unknown_core != 0 || unknown_reg != 0 || unknown_pass != 0 || pass_checked == 0) begin
      $error("check_reset: FAIL");
    end else begin
      $display("check_reset: PASS");
    end
    $finish;
  end

endmodule
