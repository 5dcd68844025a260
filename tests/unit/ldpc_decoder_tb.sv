// ---------------------------------------------------------------------------
// ldpc_decoder_tb.sv : decoder core unit bench against a reference
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module ldpc_decoder_tb;

  import dtmb_fec_pkg::*;

  localparam int BITS          = COLUMNS * CIRCULANT;
  localparam int MAX_LAYERS    = 35;
  localparam int MAX_DEGREE    = 32;
  localparam int BCH_LENGTH    = 762;
  localparam int FIELD_ORDER   = 1023;
  localparam int VERDICT_DELAY = 4;
  localparam int TIMEOUT       = 200000;

  // ---------------------------------------------------------------------------
  // Clock, reset and core
  // ---------------------------------------------------------------------------
  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 load_ready;
  logic                 load_valid = 1'b0;
  logic [5:0]           load_column = '0;
  logic [WORD_BITS-1:0] load_word = '0;
  logic                 start = 1'b0;
  logic [1:0]           start_rate = '0;
  logic [3:0]           start_max_iter = '0;
  logic [3:0]           start_min_iter = '0;
  logic                 busy;
  logic                 hd_valid;
  logic [5:0]           hd_column;
  logic [126:0]         hd_bits;
  logic [6:0]           hd_rotation;
  logic                 iter_end;
  logic                 bch_valid = 1'b0;
  logic                 bch_zero = 1'b0;
  logic                 done;
  logic [3:0]           done_iterations;
  logic                 done_ldpc_ok;
  logic [12:0]          done_unsat;

  always #0.4545 clk = !clk;

  ldpc_decoder u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .load_ready      (load_ready),
    .load_valid      (load_valid),
    .load_column     (load_column),
    .load_word       (load_word),
    .start           (start),
    .start_rate      (start_rate),
    .start_max_iter  (start_max_iter),
    .start_min_iter  (start_min_iter),
    .busy            (busy),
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

  // ---------------------------------------------------------------------------
  // Code structure from the schedule ROM
  // ---------------------------------------------------------------------------
  logic [1:0] rom_rate = '0;
  logic [8:0] rom_entry = '0;
  logic [5:0] rom_layer = '0;
  logic [5:0] rom_column;
  logic [6:0] rom_shift;
  logic       rom_final;
  logic [5:0] rom_degree;
  logic [3:0] rom_record_words;
  logic [5:0] rom_layers;

  ldpc_schedule_rom u_rom (
    .rate         (rom_rate),
    .entry        (rom_entry),
    .column       (rom_column),
    .shift        (rom_shift),
    .final_write  (rom_final),
    .degree_layer (rom_layer),
    .degree       (rom_degree),
    .record_layer (rom_layer),
    .record_words (rom_record_words),
    .layers       (rom_layers)
  );

  int info_columns [3] = '{24, 36, 48};
  int layer_count [3];
  int degree [3][MAX_LAYERS];
  int edge_column [3][MAX_LAYERS][MAX_DEGREE];
  int edge_shift [3][MAX_LAYERS][MAX_DEGREE];

  task automatic read_code_structure();
    for (int rate = 0; rate < 3; rate++) begin
      int entry;
      entry = 0;
      rom_rate = 2'(rate);
      #1;
      layer_count[rate] = rom_layers;
      for (int layer = 0; layer < layer_count[rate]; layer++) begin
        rom_layer = 6'(layer);
        #1;
        degree[rate][layer] = rom_degree;
        for (int edge_index = 0; edge_index < degree[rate][layer]; edge_index++) begin
          rom_entry = 9'(entry);
          #1;
          edge_column[rate][layer][edge_index] = rom_column;
          edge_shift[rate][layer][edge_index] = rom_shift;
          entry++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // BCH syndromes
  // ---------------------------------------------------------------------------
  int alpha_power [FIELD_ORDER];

  task automatic build_field();
    int value;
    value = 1;
    for (int power = 0; power < FIELD_ORDER; power++) begin
      alpha_power[power] = value;
      value = value << 1;
      if (value & 1024) begin
        value = value ^ 'h409;
      end
    end
  endtask

  function automatic bit syndromes_zero(input bit hard [BITS], input int rate);
    for (int codeword = 0; codeword < info_columns[rate] / 6; codeword++) begin
      int syndrome;
      syndrome = 0;
      for (int j = 0; j < BCH_LENGTH; j++) begin
        if (hard[BCH_LENGTH*codeword + j]) begin
          syndrome = syndrome ^ alpha_power[(BCH_LENGTH - 1 - j) % FIELD_ORDER];
        end
      end
      if (syndrome != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference decoder
  // ---------------------------------------------------------------------------
  int llr [BITS];
  int posterior [BITS];
  int message [MAX_LAYERS][MAX_DEGREE][CIRCULANT];
  bit expected_hard [12][BITS];
  int expected_iterations;
  bit expected_ldpc_ok;
  int expected_unsat;

  function automatic int saturate(input int value);
    if (value > 63) begin
      return 63;
    end
    if (value < -63) begin
      return -63;
    end
    return value;
  endfunction

  task automatic reference_decode(input int rate, input int max_iter, input int min_iter);
    int q [MAX_DEGREE];
    int magnitude [MAX_DEGREE];
    int position [MAX_DEGREE];
    bit hard [BITS];

    for (int index = 0; index < BITS; index++) begin
      posterior[index] = llr[index];
    end
    for (int layer = 0; layer < MAX_LAYERS; layer++) begin
      for (int edge_index = 0; edge_index < MAX_DEGREE; edge_index++) begin
        for (int row = 0; row < CIRCULANT; row++) begin
          message[layer][edge_index][row] = 0;
        end
      end
    end

    for (int iteration = 1; iteration <= max_iter; iteration++) begin
      int unsat;
      bit changed;
      bit stop;
      unsat = 0;
      changed = 1'b0;

      for (int layer = 0; layer < layer_count[rate]; layer++) begin
        int edges;
        edges = degree[rate][layer];
        for (int row = 0; row < CIRCULANT; row++) begin
          int minimum1;
          int minimum2;
          int minimum_edge;
          bit total_sign;
          bit parity;
          minimum1 = 16;
          minimum2 = 16;
          minimum_edge = 0;
          total_sign = 1'b0;
          parity = 1'b0;

          // sweep A
          for (int edge_index = 0; edge_index < edges; edge_index++) begin
            int value;
            position[edge_index] = CIRCULANT * edge_column[rate][layer][edge_index]
                                 + (row + edge_shift[rate][layer][edge_index]) % CIRCULANT;
            value = posterior[position[edge_index]];
            parity = parity ^ (value < 0);
            q[edge_index] = saturate(value - message[layer][edge_index][row]);
            magnitude[edge_index] = q[edge_index] < 0 ? -q[edge_index] : q[edge_index];
            if (magnitude[edge_index] > 15) begin
              magnitude[edge_index] = 15;
            end
            total_sign = total_sign ^ (q[edge_index] < 0);
            if (magnitude[edge_index] < minimum1) begin
              minimum2 = minimum1;
              minimum1 = magnitude[edge_index];
              minimum_edge = edge_index;
            end else if (magnitude[edge_index] < minimum2) begin
              minimum2 = magnitude[edge_index];
            end
          end
          unsat += parity;

          // sweep B
          for (int edge_index = 0; edge_index < edges; edge_index++) begin
            int chosen;
            int updated;
            bit sign;
            chosen = edge_index == minimum_edge ? minimum2 : minimum1;
            chosen = chosen > 1 ? chosen - 1 : 0;
            sign = total_sign ^ (q[edge_index] < 0);
            message[layer][edge_index][row] = sign ? -chosen : chosen;
            updated = saturate(q[edge_index] + message[layer][edge_index][row]);
            if ((updated < 0) != (posterior[position[edge_index]] < 0)) begin
              changed = 1'b1;
            end
            posterior[position[edge_index]] = updated;
          end
        end
      end

      for (int index = 0; index < BITS; index++) begin
        hard[index] = posterior[index] < 0;
        expected_hard[iteration-1][index] = hard[index];
      end
      stop = (unsat == 0 && !changed) || (syndromes_zero(hard, rate) && iteration >= min_iter) || iteration == max_iter;
      if (stop) begin
        expected_iterations = iteration;
        expected_ldpc_ok = unsat == 0 && !changed;
        expected_unsat = unsat;
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Channel LLRs
  // ---------------------------------------------------------------------------
  // Kind 0 is pure noise, kind 1 the all-zero codeword with noise around
  // a mean, kind 2 the same with clean information columns.
  task automatic make_llrs(input int rate, input int kind, input int mean);
    for (int index = 0; index < BITS; index++) begin
      int value;
      if (kind == 0) begin
        value = $urandom_range(31) - 16;
      end else begin
        value = mean + $urandom_range(12) + $urandom_range(12) - 12;
        if (kind == 2 && index < CIRCULANT * info_columns[rate]) begin
          value = 12;
        end
      end
      if (value > 15) begin
        value = 15;
      end
      if (value < -16) begin
        value = -16;
      end
      llr[index] = value;
    end
    for (int index = 0; index < 5; index++) begin
      llr[CIRCULANT * info_columns[rate] + index] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // BCH unit stand-in and decision checks
  // ---------------------------------------------------------------------------
  bit observed_hard [BITS];
  int emitted [COLUMNS];
  int observed_iteration;
  int running_rate;
  int errors;
  int passed;
  int failed;
  int dump;
  string dump_name;
  int seed;
  int cycle = 0;
  int load_cycle;
  int done_cycle;
  int verdict_countdown = 0;
  bit verdict_zero;

  function automatic void check_iteration();
    int mismatches;
    mismatches = 0;
    for (int column_index = 0; column_index < info_columns[running_rate]; column_index++) begin
      if (emitted[column_index] != 1) begin
        $error("iteration %0d: column %0d emitted %0d times", observed_iteration, column_index,
               emitted[column_index]);
        errors++;
      end
      emitted[column_index] = 0;
      for (int position = 0; position < CIRCULANT; position++) begin
        int index;
        index = CIRCULANT * column_index + position;
        if (observed_hard[index] != expected_hard[observed_iteration-1][index]) begin
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $error("iteration %0d: %0d hard decisions differ from the reference", observed_iteration, mismatches);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (hd_valid) begin
      emitted[hd_column]++;
      for (int slot = 0; slot < CIRCULANT; slot++) begin
        observed_hard[CIRCULANT * hd_column + (slot + hd_rotation) % CIRCULANT] = hd_bits[slot];
      end
    end

    // verdict a fixed number of cycles after the iteration end
    bch_valid <= 1'b0;
    if (verdict_countdown == 1) begin
      bch_valid <= 1'b1;
      bch_zero  <= verdict_zero;
    end
    if (verdict_countdown != 0) begin
      verdict_countdown <= verdict_countdown - 1;
    end
    if (iter_end) begin
      observed_iteration++;
      if (observed_iteration <= 12) begin
        check_iteration();
      end
      verdict_zero      <= syndromes_zero(observed_hard, running_rate);
      verdict_countdown <= VERDICT_DELAY;
    end

    if (load_valid && load_column == 6'd0) begin
      load_cycle <= cycle;
    end
    if (done) begin
      done_cycle <= cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // One codeword
  // ---------------------------------------------------------------------------
  task automatic run_codeword(input string name, input int rate, input int kind, input int mean,
                              input int max_iter, input int min_iter);
    int cycles;
    int first_errors;
    first_errors = errors;
    make_llrs(rate, kind, mean);
    reference_decode(rate, max_iter, min_iter);
    running_rate = rate;
    observed_iteration = 0;
    done_cycle = 0;
    for (int column_index = 0; column_index < COLUMNS; column_index++) begin
      emitted[column_index] = 0;
    end

    // load beats, then the start pulse
    wait (load_ready);
    @(posedge clk);
    for (int beat = 0; beat < COLUMNS; beat++) begin
      load_valid  <= 1'b1;
      load_column <= 6'(beat);
      for (int position = 0; position < CIRCULANT; position++) begin
        load_word[POST_BITS*position +: POST_BITS] <= 7'(llr[CIRCULANT * beat + position]);
      end
      @(posedge clk);
    end
    load_valid     <= 1'b0;
    start          <= 1'b1;
    start_rate     <= 2'(rate);
    start_max_iter <= 4'(max_iter);
    start_min_iter <= 4'(min_iter);
    @(posedge clk);
    start <= 1'b0;

    // the result; cycles count from the first beat to the done pulse
    fork
      wait (done_cycle != 0);
      repeat (TIMEOUT) @(posedge clk);
    join_any
    disable fork;
    cycles = done_cycle - load_cycle + 1;
    @(posedge clk);
    if (done_cycle == 0) begin
      $error("%s: no result after %0d cycles", name, TIMEOUT);
      errors++;
    end else if (done_iterations != 4'(expected_iterations) || done_ldpc_ok != expected_ldpc_ok
                 || done_unsat != 13'(expected_unsat) || observed_iteration != expected_iterations) begin
      $error("%s: iterations %0d ldpc_ok %0d unsat %0d, reference %0d %0d %0d", name, done_iterations,
             done_ldpc_ok, done_unsat, expected_iterations, expected_ldpc_ok, expected_unsat);
      errors++;
    end
    if (errors == first_errors) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%-24s rate %0d  iterations %2d  ldpc_ok %0d  unsat %4d  cycles %6d  %s", name, rate,
             done_iterations, done_ldpc_ok, done_unsat, cycles, errors == first_errors ? "pass" : "FAIL");
    if (dump != 0) begin
      $fwrite(dump, "%0d %0d %0d %0d %0d %0d", rate, max_iter, min_iter, done_iterations, done_ldpc_ok, done_unsat);
      for (int index = 0; index < BITS; index++) begin
        $fwrite(dump, " %0d", llr[index]);
      end
      for (int index = 0; index < CIRCULANT * info_columns[rate]; index++) begin
        $fwrite(dump, " %0d", observed_hard[index]);
      end
      $fwrite(dump, "\n");
    end
    if (rate == 0 && expected_iterations == 12) begin
      $display("FIGURE cycles_per_codeword_rate_0.4_12_iterations %0d", cycles);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    errors = 0;
    passed = 0;
    failed = 0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump = $fopen(dump_name, "w");
    end
    build_field();
    read_code_structure();

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    run_codeword("noise at the cap", 0, 0, 0, 12, 2);
    run_codeword("checks hold", 0, 1, 7, 12, 15);
    run_codeword("syndromes zero", 1, 1, 8, 12, 2);
    run_codeword("checks hold", 1, 1, 9, 12, 4);
    run_codeword("checks hold", 2, 1, 10, 12, 15);
    run_codeword("clean information", 2, 2, 4, 12, 3);
    run_codeword("noise, three iterations", 2, 0, 0, 3, 1);

    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
