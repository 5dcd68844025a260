// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  PATTERN   = 256;
  localparam real PERIOD_NS = 10.0;

  // ==========================================================================
  // Block in shift mode
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_fab;
  logic         clk_reg;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [634:0] llr_data = '0;
  logic [1:0]   llr_channel = '0;
  logic [1:0]   llr_rate = '0;
  logic [2:0]   llr_qam = '0;
  logic         llr_frame_start = 1'b0;
  logic         ts_tvalid;
  logic         ts_tready = 1'b0;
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
  logic [287:0] pass_in = '0;
  logic [287:0] pass_out;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Every clock runs at the shift period, in phase
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  assign clk_fab = clk_core;
  assign clk_reg = clk_core;

  dtmb_fec dut (.*);

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan_shift: no +length%0d or +invert%0d", chain, chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // A bit driven before edge j leaves a chain of length L at scan_out after
  // edge j + L - 1. Every flip-flop starts unknown, so scan_out stays unknown
  // until edge L, which gives the measured length.

  logic sent [CHAINS][$];
  int   first_known [CHAINS];
  int   mismatches [CHAINS];
  int   failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain]  = 0;
    end

    #1;
    for (int edge_count = 0; edge_count <= longest + PATTERN; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edge_count;
        end
        if (edge_count >= length[chain] && edge_count < length[chain] + PATTERN) begin
          if (scan_out[chain] !== (sent[chain][edge_count - length[chain]] ^ invert[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: bit %0d out as %b after %0d edges", chain,
                       edge_count - length[chain], scan_out[chain], edge_count);
            end
          end
        end
        scan_in[chain] = 1'($urandom_range(1));
        sent[chain].push_back(scan_in[chain]);
      end
      @(negedge clk_core);
    end

    // Result
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %5d  first known after %5d edges  %0d of %0d bits wrong",
               chain, length[chain], first_known[chain], mismatches[chain], PATTERN);
      if (first_known[chain] != length[chain] || mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("check_scan: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("check_scan: PASS, %0d chains, %0d bits through each", CHAINS, PATTERN);
    end
    $finish;
  end

endmodule
