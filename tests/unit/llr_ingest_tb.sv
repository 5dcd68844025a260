// ---------------------------------------------------------------------------
// llr_ingest_tb.sv : LLR ingest, framing and channel context bench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module llr_ingest_tb;
  import unit_bench_pkg::*;

  localparam int BEATS = 59;

  int seed;
  int errors;
  int cycle;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         llr_valid;
  logic         llr_ready;
  logic [634:0] llr_data;
  logic [1:0]   llr_channel;
  logic [1:0]   llr_rate;
  logic [2:0]   llr_qam;
  logic         llr_frame_start;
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
  logic [1:0]   error_count;

  llr_ingest u_ingest (
    .clk             (clk),
    .rst             (rst),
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
    .error_count     (error_count)
  );

  // ==========================================================================
  // Decoder and slot model
  // ==========================================================================

  int  busy_cycles;
  int  held;
  bit  slots_blocked;

  assign load_ready = (busy_cycles == 0);
  assign slot_free  = held < 10;

  always @(posedge clk) begin
    if (rst) begin
      busy_cycles <= 0;
      held        <= 0;
    end else begin
      if (start === 1'b1) begin
        busy_cycles <= 40 + $urandom_range(200, 0);
      end else if (busy_cycles > 0) begin
        busy_cycles <= busy_cycles - 1;
      end
      if (start === 1'b1 && !(held > 0 && !slots_blocked && $urandom_range(99, 0) < 30)) begin
        held <= held + 1;
      end else if (start !== 1'b1 && held > 0 && !slots_blocked && $urandom_range(99, 0) < 1) begin
        held <= held - 1;
      end
    end
  end

  // ==========================================================================
  // Reference ingest, beat by beat
  // ==========================================================================

  typedef struct {
    int rate;
    int channel;
    int start_index;
    bit has_reset;
    int reset_at;
    int max_iter;
    int min_iter;
  } start_t;

  // Columns of the codewords to be started, 59 per start, and the decoder's memory
  logic [888:0] model_columns [59];
  logic [888:0] expected_columns [$];
  logic [888:0] decoder_memory [64];
  start_t       expected_starts [$];
  int     expected_errors;
  int     counted_errors;
  int     loaded_codewords;
  int     discarded_codewords;

  bit     model_hunting;
  bit     model_inside;
  int     model_beat;
  int     model_channel;
  bit     model_load;
  int     model_rate;
  start_t model_start;
  bit     pos_valid [4];
  int     stored_qam [4];
  int     group_index [4];

  function automatic logic [888:0] expand(input logic [634:0] data, input bit punctured);
    logic [888:0] word;
    for (int p = 0; p < 127; p++) begin
      word[7*p +: 7] = {{2{data[5*p+4]}}, data[5*p +: 5]};
      if (punctured && p < 5) begin
        word[7*p +: 7] = '0;
      end
    end
    return word;
  endfunction

  function automatic void model_beat_zero(input logic [634:0] data, input int channel, input int rate, input int qam,
                                          input bit frame_start);
    bit reserved;
    int next_index;
    int start_index;
    bit has_reset;
    int reset_at;
    int clamped;
    reserved      = (rate == 3) || (qam > 4) || (qam == 0 && rate != 2);
    model_load    = 1'b0;
    model_inside  = 1'b1;
    model_beat    = 1;
    model_channel = channel;
    model_rate    = rate;
    if (!channel_enable[channel]) begin
      pos_valid[channel] = 1'b0;
    end else if (reserved) begin
      pos_valid[channel] = 1'b0;
      expected_errors++;
    end else if (frame_start) begin
      pos_valid[channel]   = 1'b1;
      stored_qam[channel]  = qam;
      group_index[channel] = 0;
      model_load           = 1'b1;
    end else if (!pos_valid[channel]) begin
      model_load = 1'b0;
    end else begin
      next_index = group_index[channel] + 1;
      if (next_index == group_size(stored_qam[channel]) || qam != stored_qam[channel]) begin
        pos_valid[channel] = 1'b0;
        expected_errors++;
      end else begin
        group_index[channel] = next_index;
        model_load           = 1'b1;
      end
    end
    if (model_load) begin
      frame_layout(qam, group_index[channel], 4 + 2 * rate, start_index, has_reset, reset_at);
      clamped = (max_iter == 0) ? 1 : (max_iter > 12) ? 12 : int'(max_iter);
      model_start = '{rate, channel, start_index, has_reset, reset_at, clamped, int'(min_iter)};
      model_columns[0] = expand(data, 1'b0);
      loaded_codewords++;
    end else begin
      discarded_codewords++;
    end
  endfunction

  function automatic void model_accept(input logic [634:0] data, input int channel, input int rate, input int qam,
                                       input bit frame_start);
    if (model_inside) begin
      if (channel != model_channel || frame_start) begin
        expected_errors++;
        for (int c = 0; c < 4; c++) begin
          pos_valid[c] = 1'b0;
        end
        model_inside = 1'b0;
        if (!frame_start) begin
          model_hunting = 1'b1;
          return;
        end
      end else begin
        if (model_load) begin
          model_columns[model_beat] = expand(data, model_beat == 24 + 12 * model_rate);
        end
        model_beat++;
        if (model_beat == BEATS) begin
          model_inside = 1'b0;
          if (model_load) begin
            expected_starts.push_back(model_start);
            for (int c = 0; c < BEATS; c++) begin
              expected_columns.push_back(model_columns[c]);
            end
          end
        end
        return;
      end
    end
    if (model_hunting) begin
      if (!frame_start) begin
        return;
      end
      model_hunting = 1'b0;
    end
    model_beat_zero(data, channel, rate, qam, frame_start);
  endfunction

  // ==========================================================================
  // Beat source
  // ==========================================================================

  typedef struct {
    logic [634:0] data;
    int           channel;
    int           rate;
    int           qam;
    bit           frame_start;
  } beat_t;

  beat_t source [$];
  int    group_position [4];
  int    channel_qam [4];
  int    channel_rate [4];
  int    faults;

  function automatic logic [634:0] random_data();
    logic [634:0] data;
    for (int w = 0; w < 20; w++) begin
      data[32*w +: 32] = $urandom;
    end
    return data;
  endfunction

  // One codeword of a channel, with an occasional fault, or a stray frame
  // start at a given beat
  function automatic void add_codeword(input int channel, input bit clean, input int stray);
    beat_t beat;
    int    fault;
    int    qam;
    int    rate;
    bit    frame_start;
    int    stray_beat;
    fault = (!clean && $urandom_range(99, 0) < 25) ? $urandom_range(7, 1) : 0;
    fault = (stray >= 0) ? 6 : fault;
    if (!clean && group_position[channel] == 0 && $urandom_range(99, 0) < 30) begin
      channel_qam[channel]  = $urandom_range(4, 0);
      channel_rate[channel] = (channel_qam[channel] == 0) ? 2 : $urandom_range(2, 0);
    end
    qam         = channel_qam[channel];
    rate        = channel_rate[channel];
    frame_start = group_position[channel] == 0;
    group_position[channel] = (group_position[channel] + 1) % group_size(qam);
    case (fault)
      1: rate = 3;
      2: qam = 5 + $urandom_range(2, 0);
      3: frame_start = ~frame_start;
      4: qam = (qam + 1) % 5;
      default: ;
    endcase
    if (fault != 0) begin
      faults++;
    end
    stray_beat = (stray >= 0) ? stray : 20;
    for (int b = 0; b < BEATS; b++) begin
      beat.data        = random_data();
      beat.channel     = channel;
      beat.rate        = (b == 0) ? rate : $urandom_range(3, 0);
      beat.qam         = (b == 0) ? qam : $urandom_range(7, 0);
      beat.frame_start = (b == 0) ? frame_start : 1'b0;
      // Missing beat, stray frame start, or a beat of another channel
      if (fault == 5 && b == 30) begin
        continue;
      end
      if (fault == 6 && b == stray_beat) begin
        beat.frame_start = 1'b1;
      end
      if (fault == 7 && b == 40) begin
        beat.channel = (channel + 1) % 4;
      end
      source.push_back(beat);
    end
  endfunction

  // ==========================================================================
  // Port driver and checks
  // ==========================================================================

  int    sent;
  int    valid_percent;
  beat_t offered;
  int    room_cycles;
  int    ready_checks;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      // A transfer goes to the reference model
      if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
        // Beat 0 and hunting beats need a free decoder and a free slot
        if (!model_inside && !(load_ready && slot_free)) begin
          $display("ERROR cycle %0d: beat taken with the decoder busy or no slot", cycle);
          errors++;
        end
        model_accept(offered.data, offered.channel, offered.rate, offered.qam, offered.frame_start);
        void'(source.pop_front());
        sent++;
      end

      // Beats 1 to 58 are never held, and llr_ready follows room within four cycles
      else if (model_inside && llr_ready !== 1'b1) begin
        $display("ERROR cycle %0d: llr_ready low at beat %0d", cycle, model_beat);
        errors++;
      end
      if (!model_inside && load_ready && slot_free && start !== 1'b1) begin
        room_cycles++;
      end else begin
        room_cycles = 0;
      end
      if (room_cycles > 4 && llr_ready !== 1'b1) begin
        $display("ERROR cycle %0d: llr_ready low with room for %0d cycles", cycle, room_cycles);
        errors++;
      end

      // Ready promises that every transferred beat can be processed
      if (u_ingest.beat_valid === 1'b1 && u_ingest.beat_zero === 1'b1
          && !(u_ingest.load_ready_q && u_ingest.slot_free_q && !u_ingest.claim)) begin
        $display("ERROR cycle %0d: beat 0 processed without room", cycle);
        errors++;
      end

      // Decoder load port
      if (load_valid === 1'b1) begin
        if (load_ready !== 1'b1) begin
          $display("ERROR cycle %0d: load while the decoder is busy", cycle);
          errors++;
        end
        if (load_column > 6'd58) begin
          $display("ERROR cycle %0d: load of column %0d", cycle, load_column);
          errors++;
        end
        decoder_memory[load_column] = load_word;
      end

      // Start and its descriptor
      if (start === 1'b1) begin
        if (expected_starts.size() == 0) begin
          $display("ERROR cycle %0d: unexpected start", cycle);
          errors++;
        end else begin
          start_t front;
          front = expected_starts.pop_front();
          for (int c = 0; c < BEATS; c++) begin
            if (decoder_memory[c] !== expected_columns.pop_front()) begin
              $display("ERROR cycle %0d: column %0d of the started codeword differs", cycle, c);
              errors++;
            end
          end
          if (start_rate !== 2'(front.rate) || start_channel !== 2'(front.channel)
              || start_index !== 5'(front.start_index) || start_has_reset !== front.has_reset
              || (front.has_reset && start_reset_at !== 3'(front.reset_at))
              || start_max_iter !== 4'(front.max_iter) || start_min_iter !== 4'(front.min_iter)) begin
            $display("ERROR cycle %0d: start rate %0d channel %0d index %0d reset %b at %0d iter %0d/%0d, expected %p",
                     cycle, start_rate, start_channel, start_index, start_has_reset, start_reset_at, start_max_iter,
                     start_min_iter, front);
            errors++;
          end
          if (load_ready !== 1'b1) begin
            $display("ERROR cycle %0d: start while busy", cycle);
            errors++;
          end
        end
      end
      counted_errors += int'(error_count);
    end
  end

  // Beat source with random gaps
  always @(negedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
    end else begin
      if (source.size() > 0 && $urandom_range(99, 0) < valid_percent) begin
        offered         = source[0];
        llr_valid       <= 1'b1;
        llr_data        <= offered.data;
        llr_channel     <= 2'(offered.channel);
        llr_rate        <= 2'(offered.rate);
        llr_qam         <= 3'(offered.qam);
        llr_frame_start <= offered.frame_start;
      end else begin
        llr_valid       <= 1'b0;
        llr_data        <= 'x;
        llr_frame_start <= $urandom_range(1, 0);
        llr_channel     <= 2'($urandom_range(3, 0));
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
    errors          = 0;
    expected_errors = 0;
    counted_errors  = 0;
    cycle           = 0;
    sent            = 0;
    faults          = 0;
    room_cycles     = 0;
    slots_blocked   = 1'b0;
    valid_percent   = 100;
    model_hunting   = 1'b1;
    model_inside    = 1'b0;
    loaded_codewords    = 0;
    discarded_codewords = 0;
    for (int c = 0; c < 4; c++) begin
      pos_valid[c]      = 1'b0;
      stored_qam[c]     = 0;
      group_index[c]    = 0;
      group_position[c] = 0;
      channel_qam[c]    = 4;
      channel_rate[c]   = 0;
    end
    channel_enable = 4'hF;
    max_iter       = 4'd12;
    min_iter       = 4'd2;
    rst            = 1'b1;
    llr_valid      = 1'b0;

    // Some leading beats of a codeword that is never complete, for the hunt
    for (int b = 0; b < 10; b++) begin
      source.push_back('{random_data(), 1, 0, 4, 1'b0});
    end
    // Whole frame groups of every constellation, then random traffic with faults
    for (int qam = 0; qam < 5; qam++) begin
      channel_qam[qam % 4]  = qam;
      channel_rate[qam % 4] = (qam == 0) ? 2 : qam % 3;
      for (int k = 0; k < group_size(qam); k++) begin
        add_codeword(qam % 4, 1'b1, -1);
      end
    end
    // A frame start on the first parity column of each rate restarts there,
    // and the new codeword's column 0 must not be punctured
    for (int rate = 0; rate < 3; rate++) begin
      channel_qam[1]    = 4;
      channel_rate[1]   = rate;
      group_position[1] = 0;
      add_codeword(1, 1'b1, 24 + 12 * rate);
      add_codeword(1, 1'b1, -1);
      add_codeword(1, 1'b1, -1);
    end
    for (int n = 0; n < 160; n++) begin
      add_codeword($urandom_range(3, 0), 1'b0, -1);
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Settings change while codewords flow
    fork
      begin
        repeat (3000) @(posedge clk);
        channel_enable = 4'b1011;
        max_iter       = 4'd0;
        min_iter       = 4'd7;
        repeat (3000) @(posedge clk);
        channel_enable = 4'hF;
        max_iter       = 4'd15;
        valid_percent  = 60;
        repeat (3000) @(posedge clk);
        slots_blocked  = 1'b1;
        repeat (4000) @(posedge clk);
        slots_blocked  = 1'b0;
        max_iter       = 4'd5;
        valid_percent  = 100;
      end
    join_none

    while (source.size() > 0 && cycle < 200000) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);

    if (source.size() != 0) begin
      $display("ERROR %0d beats never taken", source.size());
      errors++;
    end
    if (expected_starts.size() != 0) begin
      $display("ERROR %0d starts missing", expected_starts.size());
      errors++;
    end
    if (counted_errors != expected_errors) begin
      $display("ERROR ingest errors %0d, expected %0d", counted_errors, expected_errors);
      errors++;
    end
    $display("NOTE %0d beats, %0d faults, %0d codewords loaded, %0d discarded, %0d ingest errors, %0d cycles",
             sent, faults, loaded_codewords, discarded_codewords, expected_errors, cycle);
    if (errors == 0) begin
      $display("llr_ingest_tb: 1 passed, 0 failed");
    end else begin
      $display("llr_ingest_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
