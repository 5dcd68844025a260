// ---------------------------------------------------------------------------
// dtmb_fec.sv : DTMB LDPC and BCH decoder back end, four channels
// ---------------------------------------------------------------------------

module dtmb_fec
  import dtmb_fec_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // LLR ingest
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [634:0] llr_data,
  input  logic [1:0]   llr_channel,
  input  logic [1:0]   llr_rate,
  input  logic [2:0]   llr_qam,
  input  logic         llr_frame_start,

  // Transport stream
  output logic         ts_tvalid,
  input  logic         ts_tready,
  output logic [127:0] ts_tdata,
  output logic [15:0]  ts_tkeep,
  output logic         ts_tlast,
  output logic [1:0]   ts_tid,
  output logic         ts_tuser,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Demapper DRAM write pass-through
  input  logic [287:0] pass_in,
  output logic [287:0] pass_out,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign llr_ready = 1'b0;
  assign ts_tvalid = 1'b0;
  assign ts_tdata  = '0;
  assign ts_tkeep  = '0;
  assign ts_tlast  = 1'b0;
  assign ts_tid    = '0;
  assign ts_tuser  = 1'b0;
  assign reg_ack   = 1'b0;
  assign reg_rdata = '0;
  assign pass_out  = '0;
  assign scan_out  = '0;

endmodule
