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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core;
  logic rst_reg;
  logic rst_crossing;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .scan_mode  (scan_mode),
    .reset_out  (rst_core)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .reset_n_in (rst_reg_n),
    .scan_mode  (scan_mode),
    .reset_out  (rst_reg)
  );

  // Core side of the register crossing follows the register-port reset
  reset_sync u_crossing_reset (
    .clk        (clk_core),
    .reset_n_in (rst_reg_n),
    .scan_mode  (scan_mode),
    .reset_out  (rst_crossing)
  );

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  pass_pipe u_pass_pipe (
    .clk      (clk_fab),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================

  logic [3:0]   channel_enable;
  logic [3:0]   max_iter;
  logic [3:0]   min_iter;
  logic         load_ready;
  logic         load_valid;
  logic [5:0]   load_column;
  logic [888:0] load_word;
  logic         start;
  logic [1:0]   start_rate;
  logic [3:0]   start_max_iter;
  logic [3:0]   start_min_iter;
  logic         slot_free;
  logic         loading;
  logic [1:0]   start_channel;
  logic [4:0]   start_index;
  logic         start_has_reset;
  logic [2:0]   start_reset_at;
  logic [1:0]   ingest_errors;

  llr_ingest u_ingest (
    .clk             (clk_core),
    .rst             (rst_core),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_channel     (llr_channel),
    .llr_rate        (llr_rate),
    .llr_qam         (llr_qam),
    .llr_frame_start (llr_frame_start),
    .channel_enable  (channel_enable),
    .max_iter        (max_iter),
    .min_iter        (min_iter),
    .load_ready      (load_ready),
    .load_valid      (load_valid),
    .load_column     (load_column),
    .load_word       (load_word),
    .start           (start),
    .start_rate      (start_rate),
    .start_max_iter  (start_max_iter),
    .start_min_iter  (start_min_iter),
    .slot_free       (slot_free),
    .loading         (loading),
    .start_channel   (start_channel),
    .start_index     (start_index),
    .start_has_reset (start_has_reset),
    .start_reset_at  (start_reset_at),
    .error_count     (ingest_errors)
  );

  // ==========================================================================
  // LDPC decoder
  // ==========================================================================

  logic         decoder_busy;
  logic         hd_valid;
  logic [5:0]   hd_column;
  logic [126:0] hd_bits;
  logic [6:0]   hd_rotation;
  logic         iter_end;
  logic         bch_valid;
  logic         bch_zero;
  logic         done;
  logic [3:0]   done_iterations;
  logic         done_ldpc_ok;
  logic [12:0]  done_unsat;

  ldpc_decoder u_decoder (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .load_ready      (load_ready),
    .load_valid      (load_valid),
    .load_column     (load_column),
    .load_word       (load_word),
    .start           (start),
    .start_rate      (start_rate),
    .start_max_iter  (start_max_iter),
    .start_min_iter  (start_min_iter),
    .busy            (decoder_busy),
    .hd_valid        (hd_valid),
    .hd_column       (hd_column),
    .hd_bits         (hd_bits),
    .hd_rotation     (hd_rotation),
    .iter_end        (iter_end),
    .bch_valid       (bch_valid),
    .bch_zero        (bch_zero),
    .done            (done),
    .done_iterations (done_iterations),
    .done_ldpc_ok    (done_ldpc_ok),
    .done_unsat      (done_unsat)
  );

  // ==========================================================================
  // BCH unit
  // ==========================================================================

  logic         clk_bch;
  logic         bch_enable;
  logic         syndrome_active;
  logic         log_active;
  logic         next_column_valid;
  logic [5:0]   next_column_index;
  logic [126:0] column_bits;
  logic [79:0]  syndromes;
  logic [1:0]   decode_channel;
  logic [1:0]   decode_rate;
  logic         record_request;
  logic [95:0]  record_word;
  logic         record_done;
  logic         bch_event;
  logic [1:0]   bch_channel;
  logic [3:0]   bch_corrected;
  logic [3:0]   bch_failed;

  assign bch_enable = decoder_busy | start | hd_valid | iter_end | done | syndrome_active | log_active;

  clock_gate u_bch_gate (
    .clk_in      (clk_core),
    .enable      (bch_enable),
    .reset       (rst_core),
    .test_enable (scan_en),
    .clk_out     (clk_bch)
  );

  bch_syndrome u_bch_syndrome (
    .clk               (clk_bch),
    .rst               (rst_core),
    .start             (start),
    .hd_valid          (hd_valid),
    .hd_column         (hd_column),
    .hd_bits           (hd_bits),
    .hd_rotation       (hd_rotation),
    .iter_end          (iter_end),
    .bch_valid         (bch_valid),
    .bch_zero          (bch_zero),
    .next_column_valid (next_column_valid),
    .next_column_index (next_column_index),
    .column_bits       (column_bits),
    .syndromes         (syndromes),
    .active            (syndrome_active)
  );

  bch_log u_bch_log (
    .clk             (clk_bch),
    .rst             (rst_core),
    .done            (done),
    .done_unsat      (done_unsat),
    .rate            (decode_rate),
    .channel         (decode_channel),
    .syndromes       (syndromes),
    .record_request  (record_request),
    .record_word     (record_word),
    .record_done     (record_done),
    .event_valid     (bch_event),
    .event_channel   (bch_channel),
    .event_corrected (bch_corrected),
    .event_failed    (bch_failed),
    .active          (log_active)
  );

  // ==========================================================================
  // Hard-decision buffer
  // ==========================================================================

  logic [3:0]   held_count;
  logic         packet_ready;
  logic [3:0]   packet_slot;
  logic [1:0]   packet_channel;
  logic [1:0]   packet_rate;
  logic [4:0]   packet_index;
  logic         packet_has_reset;
  logic [2:0]   packet_reset_at;
  logic         packet_read;
  logic         packet_sent;
  logic         read_request;
  logic [8:0]   read_address;
  logic         read_grant;
  logic [127:0] read_data;

  hd_buffer u_hd_buffer (
    .clk               (clk_core),
    .rst               (rst_core),
    .start             (start),
    .start_channel     (start_channel),
    .start_rate        (start_rate),
    .start_index       (start_index),
    .start_has_reset   (start_has_reset),
    .start_reset_at    (start_reset_at),
    .loading           (loading),
    .slot_free         (slot_free),
    .held_count        (held_count),
    .decode_channel    (decode_channel),
    .decode_rate       (decode_rate),
    .next_column_valid (next_column_valid),
    .next_column_index (next_column_index),
    .column_bits       (column_bits),
    .record_request    (record_request),
    .record_word       (record_word),
    .record_done       (record_done),
    .packet_ready      (packet_ready),
    .packet_slot       (packet_slot),
    .packet_channel    (packet_channel),
    .packet_rate       (packet_rate),
    .packet_index      (packet_index),
    .packet_has_reset  (packet_has_reset),
    .packet_reset_at   (packet_reset_at),
    .packet_read       (packet_read),
    .packet_sent       (packet_sent),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .read_data         (read_data)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic clk_output;
  logic output_active;

  clock_gate u_output_gate (
    .clk_in      (clk_core),
    .enable      (packet_ready | output_active),
    .reset       (rst_core),
    .test_enable (scan_en),
    .clk_out     (clk_output)
  );

  ts_output u_output (
    .clk              (clk_output),
    .rst              (rst_core),
    .packet_ready     (packet_ready),
    .packet_slot      (packet_slot),
    .packet_channel   (packet_channel),
    .packet_rate      (packet_rate),
    .packet_index     (packet_index),
    .packet_has_reset (packet_has_reset),
    .packet_reset_at  (packet_reset_at),
    .packet_read      (packet_read),
    .packet_sent      (packet_sent),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .ts_tvalid        (ts_tvalid),
    .ts_tready        (ts_tready),
    .ts_tdata         (ts_tdata),
    .ts_tkeep         (ts_tkeep),
    .ts_tlast         (ts_tlast),
    .ts_tid           (ts_tid),
    .ts_tuser         (ts_tuser),
    .active           (output_active)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_write_data;
  logic        port_acknowledge;
  logic [31:0] port_read_data;

  reg_port u_reg_port (
    .clk         (clk_reg),
    .rst         (rst_reg),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (port_request),
    .write       (port_write),
    .address     (port_address),
    .write_data  (port_write_data),
    .acknowledge (port_acknowledge),
    .read_data   (port_read_data)
  );

  reg_file u_reg_file (
    .clk            (clk_core),
    .rst            (rst_core),
    .rst_crossing   (rst_crossing),
    .request        (port_request),
    .write          (port_write),
    .address        (port_address),
    .write_data     (port_write_data),
    .acknowledge    (port_acknowledge),
    .read_data      (port_read_data),
    .channel_enable (channel_enable),
    .max_iter       (max_iter),
    .min_iter       (min_iter),
    .held_count     (held_count),
    .decoder_busy   (decoder_busy),
    .ingest_errors  (ingest_errors),
    .bch_event      (bch_event),
    .bch_channel    (bch_channel),
    .bch_corrected  (bch_corrected),
    .bch_failed     (bch_failed)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, and only they read scan_in
  assign scan_out = '0;

endmodule
