// ---------------------------------------------------------------------------
// back_end_tb.sv : BCH unit, hard-decision buffer and output stage bench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module back_end_tb;
  import unit_bench_pkg::*;
  import bch_limits_pkg::*;

  localparam int CODEWORDS = 24;
  localparam int MAX_BITS  = 48 * COLUMN_BITS;

  int seed;
  int errors;

  // ==========================================================================
  // Clock, reset and the block's back end, wired as in the top
  // ==========================================================================

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic         start;
  logic [1:0]   start_channel;
  logic [1:0]   start_rate;
  logic [4:0]   start_index;
  logic         start_has_reset;
  logic [2:0]   start_reset_at;
  logic         decoder_busy;
  logic         hd_valid;
  logic [5:0]   hd_column;
  logic [126:0] hd_bits;
  logic [6:0]   hd_rotation;
  logic         iter_end;
  logic         done;
  logic [12:0]  done_unsat;
  logic         bch_valid;
  logic         bch_zero;

  logic         clk_bch;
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

  clock_gate u_bch_gate (
    .clk_in      (clk),
    .enable      (decoder_busy | start | hd_valid | iter_end | done | syndrome_active | log_active),
    .reset       (rst),
    .test_enable (1'b0),
    .clk_out     (clk_bch)
  );

  bch_syndrome u_bch_syndrome (
    .clk               (clk_bch),
    .rst               (rst),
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
    .rst             (rst),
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

  logic         slot_free;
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
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .start_channel     (start_channel),
    .start_rate        (start_rate),
    .start_index       (start_index),
    .start_has_reset   (start_has_reset),
    .start_reset_at    (start_reset_at),
    .loading           (1'b0),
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

  logic         clk_output;
  logic         output_active;
  logic         ts_tvalid;
  logic         ts_tready;
  logic [127:0] ts_tdata;
  logic [15:0]  ts_tkeep;
  logic         ts_tlast;
  logic [1:0]   ts_tid;
  logic         ts_tuser;

  clock_gate u_output_gate (
    .clk_in      (clk),
    .enable      (packet_ready | output_active),
    .reset       (rst),
    .test_enable (1'b0),
    .clk_out     (clk_output)
  );

  ts_output u_output (
    .clk              (clk_output),
    .rst              (rst),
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
  // Codewords and the expected stream
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [1:0]   id;
    logic         user;
  } beat_t;

  bit    info [CODEWORDS][MAX_BITS];
  int    cw_channel [CODEWORDS];
  int    cw_rate [CODEWORDS];
  int    cw_qam [CODEWORDS];
  int    cw_k [CODEWORDS];
  int    cw_start [CODEWORDS];
  bit    cw_has_reset [CODEWORDS];
  int    cw_reset_at [CODEWORDS];
  int    cw_unsat [CODEWORDS];
  beat_t expected [$];
  int    expected_corrected [4];
  int    expected_failed [4];
  int    kinds [7];

  function automatic int random_below(input int limit);
    return $urandom_range(limit - 1, 0);
  endfunction

  task automatic make_codeword(input int cw);
    int         nb;
    int         limit;
    int         kind;
    int         error_count;
    int         position;
    bit         word [BCH_BITS];
    bit         plain [BCH_BITS];
    logic [9:0] syndrome;
    int         exponent;
    bit         failed [8];
    logic [7:0] bytes [$];
    logic [14:0] state;
    int         index;
    int         start_index;
    bit         has_reset;
    int         reset_at;
    beat_t      beat;

    cw_qam[cw]  = random_below(5);
    cw_rate[cw] = (cw_qam[cw] == 0) ? 2 : random_below(3);
    cw_k[cw]    = random_below(group_size(cw_qam[cw]));
    cw_channel[cw] = random_below(4);
    nb = 4 + 2 * cw_rate[cw];
    frame_layout(cw_qam[cw], cw_k[cw], nb, start_index, has_reset, reset_at);
    cw_start[cw]     = start_index;
    cw_has_reset[cw] = has_reset;
    cw_reset_at[cw]  = reset_at;
    case (cw_rate[cw])
      0:       limit = int'(UNSAT_LIMIT_RATE_0);
      1:       limit = int'(UNSAT_LIMIT_RATE_1);
      default: limit = int'(UNSAT_LIMIT_RATE_2);
    endcase
    cw_unsat[cw] = (random_below(5) == 0) ? limit + 1 + random_below(100) : random_below(limit + 1);

    for (int b = 0; b < nb; b++) begin
      for (int j = 0; j < DATA_BITS; j++) begin
        word[j] = bit'($urandom_range(1, 0));
      end
      bch_encode(word);

      // Error pattern of this BCH codeword
      kind = random_below(7);
      kinds[kind]++;
      error_count = (kind <= 1) ? 0 : (kind == 2 || kind == 3) ? 1 : kind - 2;
      // Two errors whose syndrome has logarithm 762, just outside the code
      if (kind == 6) begin
        error_count = 0;
        forever begin
          int first;
          int second;
          first  = random_below(BCH_BITS);
          second = 761 - discrete_log(alpha_power(762) ^ alpha_power(761 - first));
          if (second >= 0 && second < BCH_BITS && second != first) begin
            word[first]  = ~word[first];
            word[second] = ~word[second];
            break;
          end
        end
      end
      for (int e = 0; e < error_count; e++) begin
        // Parity errors include the first and last parity bit
        if (kind == 3) begin
          position = (random_below(3) == 0) ? DATA_BITS + 9 * random_below(2) : DATA_BITS + random_below(10);
        end else begin
          position = random_below(BCH_BITS);
        end
        if (kind == 2 && e == 0) begin
          position = (random_below(4) == 0) ? ((random_below(2) == 0) ? 0 : DATA_BITS - 1) : random_below(DATA_BITS);
        end
        word[position] = ~word[position];
      end
      for (int j = 0; j < BCH_BITS; j++) begin
        info[cw][BCH_BITS * b + j] = word[j];
      end

      // Verdict
      plain     = word;
      syndrome  = bch_syndrome_of(word);
      failed[b] = 1'b0;
      if (syndrome != 0) begin
        exponent = discrete_log(syndrome);
        if (cw_unsat[cw] > limit || exponent > 761) begin
          failed[b] = 1'b1;
          expected_failed[cw_channel[cw]]++;
        end else begin
          plain[761 - exponent] = ~plain[761 - exponent];
          expected_corrected[cw_channel[cw]]++;
        end
      end

      // Descrambled bytes
      index = (has_reset && b >= reset_at) ? b - reset_at : start_index + b;
      state = prbs_state_at(index);
      for (int m = 0; m < DATA_BITS / 8; m++) begin
        logic [7:0] value;
        for (int t = 0; t < 8; t++) begin
          value[7 - t] = plain[8 * m + t] ^ prbs_step(state);
        end
        bytes.push_back(value);
      end
    end

    // Beats
    for (int first = 0; first < bytes.size(); first += 16) begin
      beat.data = '0;
      beat.keep = '0;
      beat.user = 1'b0;
      for (int lane = 0; lane < 16 && first + lane < bytes.size(); lane++) begin
        beat.data[8 * lane +: 8] = bytes[first + lane];
        beat.keep[lane]          = 1'b1;
        if (failed[(first + lane) / 94]) begin
          beat.user = 1'b1;
        end
      end
      beat.last = first + 16 >= bytes.size();
      beat.id   = 2'(cw_channel[cw]);
      expected.push_back(beat);
    end
  endtask

  // ==========================================================================
  // Decoder model
  // ==========================================================================

  int iterations_run;
  bit pause_decoder;

  task automatic send_iteration(input int cw, input bit final_iteration);
    int         columns;
    int         order [48];
    int         swap_with;
    int         temp;
    bit         bits [MAX_BITS];
    bit         word [BCH_BITS];
    bit         zero_expected;
    logic [126:0] natural;
    int         rotation;

    columns = 24 + 12 * cw_rate[cw];
    for (int n = 0; n < columns * COLUMN_BITS; n++) begin
      bits[n] = info[cw][n];
    end
    if (!final_iteration) begin
      for (int e = 0; e < 1 + random_below(3); e++) begin
        temp = random_below(columns * COLUMN_BITS);
        bits[temp] = ~bits[temp];
      end
    end
    zero_expected = 1'b1;
    for (int b = 0; b < columns / 6; b++) begin
      for (int j = 0; j < BCH_BITS; j++) begin
        word[j] = bits[BCH_BITS * b + j];
      end
      if (bch_syndrome_of(word) != 0) begin
        zero_expected = 1'b0;
      end
    end

    for (int c = 0; c < columns; c++) begin
      order[c] = c;
    end
    for (int c = columns - 1; c > 0; c--) begin
      swap_with        = random_below(c + 1);
      temp             = order[c];
      order[c]         = order[swap_with];
      order[swap_with] = temp;
    end

    for (int c = 0; c < columns; c++) begin
      for (int i = 0; i < COLUMN_BITS; i++) begin
        natural[i] = bits[COLUMN_BITS * order[c] + i];
      end
      rotation = random_below(127);
      repeat (random_below(3)) @(posedge clk);
      hd_valid    <= 1'b1;
      hd_column   <= 6'(order[c]);
      hd_rotation <= 7'(rotation);
      for (int s = 0; s < COLUMN_BITS; s++) begin
        hd_bits[s] <= natural[(s + rotation) % COLUMN_BITS];
      end
      @(posedge clk);
      hd_valid <= 1'b0;
    end
    iter_end <= 1'b1;
    @(posedge clk);
    iter_end <= 1'b0;
    while (bch_valid !== 1'b1) begin
      @(posedge clk);
    end
    if (bch_zero !== zero_expected) begin
      $display("ERROR codeword %0d: bch_zero %b, expected %b", cw, bch_zero, zero_expected);
      errors++;
    end
    iterations_run++;
  endtask

  task automatic decode_all();
    int iterations;
    for (int cw = 0; cw < CODEWORDS; cw++) begin
      // The ingest starts only with a free slot, after a 59-beat load
      repeat (59) @(posedge clk);
      while (slot_free !== 1'b1 || pause_decoder) begin
        @(posedge clk);
      end
      start           <= 1'b1;
      start_channel   <= 2'(cw_channel[cw]);
      start_rate      <= 2'(cw_rate[cw]);
      start_index     <= 5'(cw_start[cw]);
      start_has_reset <= cw_has_reset[cw];
      start_reset_at  <= 3'(cw_reset_at[cw]);
      decoder_busy    <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      repeat (random_below(20)) @(posedge clk);
      iterations = 1 + random_below(3);
      for (int it = 1; it <= iterations; it++) begin
        send_iteration(cw, it == iterations);
        repeat (random_below(10)) @(posedge clk);
      end
      done         <= 1'b1;
      done_unsat   <= 13'(cw_unsat[cw]);
      decoder_busy <= 1'b0;
      @(posedge clk);
      done <= 1'b0;
    end
  endtask

  // ==========================================================================
  // Stream consumer
  // ==========================================================================

  int    ready_mode;
  int    received;
  int    beats_checked;
  beat_t held;
  bit    was_stalled;
  int    counted_corrected [4];
  int    counted_failed [4];
  longint cycle;
  bit    advanced;
  int    drain_first;
  int    drain_cycles;

  always @(negedge clk) begin
    case (ready_mode)
      0: ts_tready <= 1'b1;
      1: ts_tready <= ($urandom_range(99, 0) < 60);
      default: ts_tready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    beat_t front;
    cycle++;
    if (!rst) begin
      if (was_stalled) begin
        if (ts_tvalid !== 1'b1 || ts_tdata !== held.data || ts_tkeep !== held.keep || ts_tlast !== held.last
            || ts_tid !== held.id || ts_tuser !== held.user) begin
          $display("ERROR beat changed under back-pressure at cycle %0d", cycle);
          errors++;
        end
      end
      was_stalled = (ts_tvalid === 1'b1) && (ts_tready !== 1'b1);
      held = '{ts_tdata, ts_tkeep, ts_tlast, ts_tid, ts_tuser};
      if (ts_tvalid === 1'b1 && ts_tready === 1'b1) begin
        if (expected.size() == 0) begin
          $display("ERROR unexpected beat at cycle %0d", cycle);
          errors++;
        end else begin
          front = expected.pop_front();
          if (ts_tdata !== front.data || ts_tkeep !== front.keep || ts_tlast !== front.last || ts_tid !== front.id
              || ts_tuser !== front.user) begin
            if (errors < 10) begin
              $display("ERROR beat %0d: got %h keep %h last %b id %0d user %b", received, ts_tdata, ts_tkeep, ts_tlast,
                       ts_tid, ts_tuser);
              $display("      expected %h keep %h last %b id %0d user %b", front.data, front.keep, front.last, front.id,
                       front.user);
            end
            errors++;
          end
        end
        received++;
      end
      if (bch_event === 1'b1) begin
        counted_corrected[bch_channel] += int'(bch_corrected);
        counted_failed[bch_channel]    += int'(bch_failed);
      end
      // The verdict pipeline moves on every second cycle at most, which its
      // two-cycle timing paths rely on
      if (u_bch_log.advance === 1'b1 && advanced) begin
        $display("ERROR verdict pipeline advanced in two cycles in a row at cycle %0d", cycle);
        errors++;
      end
      advanced = u_bch_log.advance === 1'b1;
      if (held_count > 4'd10) begin
        $display("ERROR held count %0d", held_count);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    received = 0;
    iterations_run = 0;
    ready_mode = 0;
    for (int c = 0; c < 4; c++) begin
      expected_corrected[c] = 0;
      expected_failed[c]    = 0;
      counted_corrected[c]  = 0;
      counted_failed[c]     = 0;
    end

    rst          = 1'b1;
    start        = 1'b0;
    hd_valid     = 1'b0;
    iter_end     = 1'b0;
    done         = 1'b0;
    decoder_busy = 1'b0;
    done_unsat   = '0;

    for (int cw = 0; cw < CODEWORDS; cw++) begin
      make_codeword(cw);
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    fork
      decode_all();
      begin
        // Free flow, then random stalls, then a full buffer, then free flow
        ready_mode = 0;
        wait (received >= 150);
        ready_mode = 1;
        wait (received >= 300);
        ready_mode = 2;
        wait (held_count == 4'd10);
        repeat (200) @(posedge clk);

        // Drain of a full buffer at full rate, without decoder writes
        pause_decoder = 1'b1;
        while (decoder_busy) begin
          @(posedge clk);
        end
        ready_mode   = 0;
        drain_first  = received;
        drain_cycles = 0;
        while (received < drain_first + 200) begin
          @(posedge clk);
          drain_cycles++;
        end
        pause_decoder = 1'b0;
        ready_mode    = 1;
      end
    join_any
    wait (expected.size() == 0);
    repeat (50) @(posedge clk);

    for (int c = 0; c < 4; c++) begin
      if (counted_corrected[c] != expected_corrected[c] || counted_failed[c] != expected_failed[c]) begin
        $display("ERROR channel %0d counts corrected %0d failed %0d, expected %0d and %0d", c,
                 counted_corrected[c], counted_failed[c], expected_corrected[c], expected_failed[c]);
        errors++;
      end
    end
    if (held_count != 4'd0 || output_active !== 1'b0 || syndrome_active !== 1'b0 || log_active !== 1'b0) begin
      $display("ERROR not idle at the end: held %0d", held_count);
      errors++;
    end
    $display("NOTE %0d beats, %0d iterations, error kinds %p, drain of a full buffer 200 beats in %0d cycles",
             received, iterations_run, kinds, drain_cycles);
    if (drain_cycles > 215) begin
      $display("ERROR drain slower than 200 beats in 215 cycles");
      errors++;
    end
    if (errors == 0) begin
      $display("back_end_tb: 1 passed, 0 failed");
    end else begin
      $display("back_end_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("back_end_tb: 0 passed, 1 failed (time-out, %0d beats left)", expected.size());
    $fatal(1);
  end

endmodule
