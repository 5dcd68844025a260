// ---------------------------------------------------------------------------
// ldpc_decoder.sv : layered offset min-sum LDPC decoder core
// ---------------------------------------------------------------------------

module ldpc_decoder
  import dtmb_fec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Codeword load
  output logic                 load_ready,
  input  logic                 load_valid,
  input  logic [5:0]           load_column,
  input  logic [WORD_BITS-1:0] load_word,

  // Decode control
  input  logic                 start,
  input  logic [1:0]           start_rate,
  input  logic [3:0]           start_max_iter,
  input  logic [3:0]           start_min_iter,
  output logic                 busy,

  // Hard decisions per iteration
  output logic                 hd_valid,
  output logic [5:0]           hd_column,
  output logic [126:0]         hd_bits,
  output logic [6:0]           hd_rotation,
  output logic                 iter_end,

  // BCH verdict
  input  logic                 bch_valid,
  input  logic                 bch_zero,

  // Result
  output logic                 done,
  output logic [3:0]           done_iterations,
  output logic                 done_ldpc_ok,
  output logic [12:0]          done_unsat
);

  // At most 32 circulants per layer in the specification's codes
  localparam int MAX_DEGREE  = 32;
  localparam int RECORD_BITS = 14 + MAX_DEGREE;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic datapath_enable;
  logic clk_rotator;
  logic clk_lanes;
  logic clk_check;

  clock_gate u_rotator_gate (
    .clk_in      (clk),
    .enable      (datapath_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (clk_rotator)
  );

  clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (datapath_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (clk_lanes)
  );

  clock_gate u_check_gate (
    .clk_in      (clk),
    .enable      (datapath_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .clk_out     (clk_check)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------
  logic                   read_request;
  logic [5:0]             read_column;
  logic                   write_request;
  logic [5:0]             write_column;
  logic [6:0]             rotation_amount;
  logic                   sweep_a_2;
  logic                   sweep_b_2;
  logic                   first_2;
  logic [4:0]             edge_2;
  logic                   last_pass_2;
  logic                   advance;
  logic                   count_parity;
  logic                   changed_any;
  logic                   parity_count_valid;
  logic [6:0]             parity_count;
  logic                   store_start;
  logic [7:0]             store_base;
  logic [3:0]             store_words;
  logic                   load_start;
  logic                   load_zero;
  logic [7:0]             load_base;
  logic [3:0]             load_words;
  logic                   load_done;

  layer_scheduler u_scheduler (
    .clk                (clk),
    .rst                (rst),
    .start              (start),
    .start_rate         (start_rate),
    .start_max_iter     (start_max_iter),
    .start_min_iter     (start_min_iter),
    .busy               (busy),
    .load_ready         (load_ready),
    .hd_valid           (hd_valid),
    .hd_column          (hd_column),
    .hd_rotation        (hd_rotation),
    .iter_end           (iter_end),
    .bch_valid          (bch_valid),
    .bch_zero           (bch_zero),
    .done               (done),
    .done_iterations    (done_iterations),
    .done_ldpc_ok       (done_ldpc_ok),
    .done_unsat         (done_unsat),
    .read_request       (read_request),
    .read_column        (read_column),
    .write_request      (write_request),
    .write_column       (write_column),
    .rotation_amount    (rotation_amount),
    .sweep_a_2          (sweep_a_2),
    .sweep_b_2          (sweep_b_2),
    .first_2            (first_2),
    .edge_2             (edge_2),
    .last_pass_2        (last_pass_2),
    .advance            (advance),
    .count_parity       (count_parity),
    .changed_any        (changed_any),
    .parity_count_valid (parity_count_valid),
    .parity_count       (parity_count),
    .store_start        (store_start),
    .store_base         (store_base),
    .store_words        (store_words),
    .load_start         (load_start),
    .load_zero          (load_zero),
    .load_base          (load_base),
    .load_words         (load_words),
    .load_done          (load_done),
    .datapath_enable    (datapath_enable)
  );

  // ---------------------------------------------------------------------------
  // Posterior memory and rotator
  // ---------------------------------------------------------------------------
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] written_word;
  logic [WORD_BITS-1:0] lane_word;
  logic [WORD_BITS-1:0] updated_word;

  posterior_mem u_posterior (
    .clk           (clk),
    .rst           (rst),
    .load_valid    (load_valid),
    .load_column   (load_column),
    .load_word     (load_word),
    .read_request  (read_request),
    .read_column   (read_column),
    .write_request (write_request),
    .write_column  (write_column),
    .write_word    (updated_word),
    .read_word     (read_word),
    .written_word  (written_word)
  );

  cyclic_rotator u_rotator (
    .clk      (clk_rotator),
    .word_in  (read_word),
    .amount   (rotation_amount),
    .word_out (lane_word)
  );

  // Hard decisions of the word being written, in its stored rotation
  for (genvar position = 0; position < CIRCULANT; position++) begin : g_hard
    assign hd_bits[position] = written_word[POST_BITS*position + POST_BITS - 1];
  end

  // ---------------------------------------------------------------------------
  // Lanes and check memory
  // ---------------------------------------------------------------------------
  logic                         staged_clear;
  logic                         staged_valid;
  logic [3:0]                   staged_index;
  logic [511:0]                 staged_word;
  logic [LANES*RECORD_BITS-1:0] records;

  lane_array #(
    .MAX_DEGREE (MAX_DEGREE)
  ) u_lanes (
    .clk                (clk_lanes),
    .rst                (rst),
    .word_in            (lane_word),
    .sweep_a_2          (sweep_a_2),
    .sweep_b_2          (sweep_b_2),
    .first_2            (first_2),
    .edge_2             (edge_2),
    .last_pass_2        (last_pass_2),
    .advance            (advance),
    .staged_clear       (staged_clear),
    .staged_valid       (staged_valid),
    .staged_index       (staged_index),
    .staged_word        (staged_word),
    .count_parity       (count_parity),
    .word_out           (updated_word),
    .changed_any        (changed_any),
    .parity_count_valid (parity_count_valid),
    .parity_count       (parity_count),
    .records            (records)
  );

  check_mem #(
    .MAX_DEGREE (MAX_DEGREE)
  ) u_check (
    .clk          (clk_check),
    .rst          (rst),
    .store_start  (store_start),
    .store_base   (store_base),
    .store_words  (store_words),
    .records      (records),
    .load_start   (load_start),
    .load_zero    (load_zero),
    .load_base    (load_base),
    .load_words   (load_words),
    .load_done    (load_done),
    .staged_clear (staged_clear),
    .staged_valid (staged_valid),
    .staged_index (staged_index),
    .staged_word  (staged_word)
  );

endmodule
