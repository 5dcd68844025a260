// ---------------------------------------------------------------------------
// layer_scheduler.sv : decoder issue, hazard and iteration control
// ---------------------------------------------------------------------------

module layer_scheduler
  import dtmb_fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Codeword control
  input  logic        start,
  input  logic [1:0]  start_rate,
  input  logic [3:0]  start_max_iter,
  input  logic [3:0]  start_min_iter,
  output logic        busy,
  output logic        load_ready,

  // Iteration results
  output logic        hd_valid,
  output logic [5:0]  hd_column,
  output logic [6:0]  hd_rotation,
  output logic        iter_end,
  input  logic        bch_valid,
  input  logic        bch_zero,
  output logic        done,
  output logic [3:0]  done_iterations,
  output logic        done_ldpc_ok,
  output logic [12:0] done_unsat,

  // Posterior memory, one cycle ahead of the macros
  output logic        read_request,
  output logic [5:0]  read_column,
  output logic        write_request,
  output logic [5:0]  write_column,

  // Rotator, stage 3
  output logic [6:0]  rotation_amount,

  // Lanes, stage 2
  output logic        sweep_a_2,
  output logic        sweep_b_2,
  output logic        first_2,
  output logic [4:0]  edge_2,
  output logic        last_pass_2,
  output logic        advance,
  output logic        count_parity,
  input  logic        changed_any,
  input  logic        parity_count_valid,
  input  logic [6:0]  parity_count,

  // Check memory
  output logic        store_start,
  output logic [7:0]  store_base,
  output logic [3:0]  store_words,
  output logic        load_start,
  output logic        load_zero,
  output logic [7:0]  load_base,
  output logic [3:0]  load_words,
  input  logic        load_done,

  // Clock enable of the lanes, rotator and check memory
  output logic        datapath_enable
);

  localparam int STAGES       = 7;
  localparam int DRAIN_CYCLES = 8;

  // ---------------------------------------------------------------------------
  // Decoder state
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PREPARE,
    RUN,
    DRAIN,
    VERDICT
  } state_t;

  state_t      state;
  logic [1:0]  rate;
  logic [3:0]  max_iter;
  logic [3:0]  min_iter;
  logic [3:0]  iteration;
  logic [12:0] unsat;
  logic        changed;
  logic [3:0]  drain_count;
  logic        issue;
  logic        issue_end;
  logic        ldpc_ok;
  logic        stop;
  logic        restart;

  assign ldpc_ok = unsat == 13'd0 && !changed;
  assign stop    = ldpc_ok || (bch_zero && iteration >= min_iter) || iteration >= max_iter;
  assign restart = state == PREPARE || (state == VERDICT && bch_valid && !stop);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      rate        <= 2'd0;
      max_iter    <= 4'd1;
      min_iter    <= 4'd0;
      iteration   <= 4'd0;
      drain_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= SETUP;
            rate      <= start_rate;
            max_iter  <= start_max_iter;
            min_iter  <= start_min_iter;
            iteration <= 4'd1;
          end
        end
        SETUP: begin
          state <= PREPARE;
        end
        PREPARE: begin
          state <= RUN;
        end
        RUN: begin
          if (issue_end) begin
            state       <= DRAIN;
            drain_count <= 4'(DRAIN_CYCLES);
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            state <= VERDICT;
          end
        end
        VERDICT: begin
          if (bch_valid) begin
            if (stop) begin
              state <= IDLE;
            end else begin
              state     <= RUN;
              iteration <= iteration + 4'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy            = state != IDLE;
  assign load_ready      = state == IDLE;
  assign datapath_enable = state != IDLE;

  // Row parity and decision changes of the running iteration
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      unsat   <= 13'd0;
      changed <= 1'b0;
    end else begin
      if (parity_count_valid) begin
        unsat <= unsat + 13'(parity_count);
      end
      if (changed_any) begin
        changed <= 1'b1;
      end
    end
  end

  // The iteration ends once its last write and the change flag have settled,
  // ten cycles after its last read
  always_ff @(posedge clk) begin
    if (rst) begin
      iter_end <= 1'b0;
    end else begin
      iter_end <= state == DRAIN && drain_count == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done            <= 1'b0;
      done_iterations <= 4'd0;
      done_ldpc_ok    <= 1'b0;
      done_unsat      <= 13'd0;
    end else begin
      done <= state == VERDICT && bch_valid && stop;
      if (state == VERDICT && bch_valid && stop) begin
        done_iterations <= iteration;
        done_ldpc_ok    <= ldpc_ok;
        done_unsat      <= unsat;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule ROM
  // ---------------------------------------------------------------------------
  logic [8:0] generator_entry;
  logic [5:0] generator_layer;
  logic [5:0] rom_column;
  logic [6:0] rom_shift;
  logic       rom_final;
  logic [5:0] rom_degree_layer;
  logic [5:0] rom_degree;
  logic [5:0] record_layer;
  logic [1:0] record_pass;
  logic [3:0] rom_record_words;
  logic [5:0] layers;

  assign rom_degree_layer = state == RUN ? generator_layer + 6'd1 : 6'd0;

  ldpc_schedule_rom #(
    .LANES (LANES)
  ) u_rom (
    .rate         (rate),
    .entry        (generator_entry),
    .column       (rom_column),
    .shift        (rom_shift),
    .final_write  (rom_final),
    .degree_layer (rom_degree_layer),
    .degree       (rom_degree),
    .record_layer (record_layer),
    .record_words (rom_record_words),
    .layers       (layers)
  );

  // ---------------------------------------------------------------------------
  // Request generator
  // ---------------------------------------------------------------------------
  // Order per layer: for each pass, sweep A over the circulants, then sweep B.
  // The generator runs while the skid register is empty, so the issue decision
  // reaches only the head and skid registers.
  typedef struct packed {
    logic [5:0] column;
    logic [6:0] shift;
    logic       final_write;
    logic       sweep_b;
    logic       first;
    logic       first_b;
    logic       last;
    logic [1:0] pass;
    logic       last_pass;
    logic       passing;
    logic [4:0] edge_index;
    logic       finish;
  } request_t;

  logic       generator_valid;
  logic [8:0] generator_layer_start;
  logic [1:0] generator_pass;
  logic       generator_sweep_b;
  logic [4:0] generator_edge;
  logic [4:0] generator_edge_last;
  logic       generator_last;
  logic       generator_last_pass;
  logic       generator_last_layer;
  logic       generator_step;
  request_t   generated;
  logic       skid_valid;

  assign generator_last       = generator_edge == generator_edge_last;
  assign generator_last_pass  = generator_pass == 2'(PASSES - 1);
  assign generator_last_layer = generator_layer == layers - 6'd1;
  assign generator_step       = generator_valid && !skid_valid;

  assign generated.column      = rom_column;
  assign generated.shift       = rom_shift;
  assign generated.final_write = rom_final;
  assign generated.sweep_b     = generator_sweep_b;
  assign generated.first       = !generator_sweep_b && generator_edge == 5'd0;
  assign generated.first_b     = generator_sweep_b && generator_edge == 5'd0;
  assign generated.last        = generator_last;
  assign generated.pass        = generator_pass;
  assign generated.last_pass   = generator_last_pass;
  assign generated.passing     = !generator_sweep_b && generator_pass != 2'd0;
  assign generated.edge_index  = generator_edge;
  assign generated.finish      = generator_last && generator_sweep_b && generator_last_pass && generator_last_layer;

  always_ff @(posedge clk) begin
    if (rst) begin
      generator_valid <= 1'b0;
    end else if (restart) begin
      generator_valid <= 1'b1;
    end else if (generator_step && generated.finish) begin
      generator_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      generator_entry       <= 9'd0;
      generator_layer_start <= 9'd0;
      generator_layer       <= 6'd0;
      generator_pass        <= 2'd0;
      generator_sweep_b     <= 1'b0;
      generator_edge        <= 5'd0;
      generator_edge_last   <= 5'(rom_degree - 6'd1);
    end else if (generator_step) begin
      if (!generator_last) begin
        generator_edge  <= generator_edge + 5'd1;
        generator_entry <= generator_entry + 9'd1;
      end else if (!generator_sweep_b) begin
        generator_edge    <= 5'd0;
        generator_sweep_b <= 1'b1;
        generator_entry   <= generator_layer_start;
      end else if (!generator_last_pass) begin
        generator_edge    <= 5'd0;
        generator_sweep_b <= 1'b0;
        generator_pass    <= generator_pass + 2'd1;
        generator_entry   <= generator_layer_start;
      end else begin
        generator_edge        <= 5'd0;
        generator_sweep_b     <= 1'b0;
        generator_pass        <= 2'd0;
        generator_layer       <= generator_layer + 6'd1;
        generator_entry       <= generator_entry + 9'd1;
        generator_layer_start <= generator_entry + 9'd1;
        generator_edge_last   <= 5'(rom_degree - 6'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head and skid registers
  // ---------------------------------------------------------------------------
  logic     head_valid;
  request_t head;
  request_t skid;
  logic     head_advance;

  assign head_advance = !head_valid || issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_advance) begin
      head_valid <= skid_valid || generator_step;
      skid_valid <= 1'b0;
    end else if (generator_step) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance) begin
      head <= skid_valid ? skid : generated;
    end
    if (!head_advance && generator_step) begin
      skid <= generated;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending columns
  // ---------------------------------------------------------------------------
  // Each column of a pass is pending from its sweep-A read until its write.
  // Later passes issue only after the pass's last read, so marking at the
  // sweep-A read is the same to them as marking the whole pass at its start.
  logic [COLUMNS-1:0] pending_current;
  logic [COLUMNS-1:0] pending_previous;
  logic [63:0]        current_marks;
  logic [63:0]        previous_marks;
  logic               current_tag;
  logic               tag [1:STAGES];
  logic [COLUMNS-1:0] clear_mask;
  logic [COLUMNS-1:0] clear_current;
  logic [COLUMNS-1:0] clear_previous;
  logic [COLUMNS-1:0] issue_mask;
  logic               write_7;
  logic [5:0]         column_7;

  assign clear_mask     = write_7 ? COLUMNS'(1) << column_7 : '0;
  assign clear_current  = tag[7] == current_tag ? clear_mask : '0;
  assign clear_previous = tag[7] == current_tag ? '0 : clear_mask;
  assign issue_mask     = issue && !head.sweep_b ? COLUMNS'(1) << head.column : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_current  <= '0;
      pending_previous <= '0;
      current_tag      <= 1'b0;
    end else if (issue && head.first) begin
      pending_current  <= issue_mask;
      pending_previous <= pending_current & ~clear_current;
      current_tag      <= !current_tag;
    end else begin
      pending_current  <= (pending_current & ~clear_current) | issue_mask;
      pending_previous <= pending_previous & ~clear_previous;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  // A first sweep-A read still meets the marks of the pass before it in
  // pending_current. Sweep-A reads of a later pass of the same layer pass the
  // marks, because those passes change other positions of the word.
  logic       running;
  logic       port_busy;
  logic       marked;
  logic       pass_ready;
  logic       sweep_ready;
  logic       staged_ready;
  logic [3:0] since_sweep_a;
  logic [3:0] lane_words;

  assign current_marks  = 64'(pending_current);
  assign previous_marks = 64'(pending_previous);

  assign marked      = head.first ? current_marks[head.column] : previous_marks[head.column];
  assign pass_ready  = !head.first || (staged_ready && since_sweep_a >= lane_words && pending_previous == '0);
  assign sweep_ready = !head.first_b || since_sweep_a >= 4'd2;
  assign issue       = running && head_valid && !port_busy && !(marked && !head.passing) && pass_ready && sweep_ready;
  assign issue_end   = issue && head.finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= restart || (running && !issue_end);
    end
  end

  assign read_request = issue;
  assign read_column  = head.column;

  // Cycles since the last sweep-A read. Sweep B may start two cycles after it,
  // when the minima that it reads are final, and the next pass lane_words
  // cycles after it, when the lanes' record has been stored before the pass
  // overwrites it.
  always_ff @(posedge clk) begin
    if (rst || state == PREPARE) begin
      since_sweep_a <= 4'd15;
    end else if (issue && !head.sweep_b) begin
      since_sweep_a <= 4'd1;
    end else if (since_sweep_a != 4'd15) begin
      since_sweep_a <= since_sweep_a + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_ready <= 1'b0;
    end else begin
      staged_ready <= (staged_ready && !(issue && head.first)) || load_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Control pipeline, stages 1 to 7
  // ---------------------------------------------------------------------------
  logic       valid     [1:STAGES];
  logic       sweep_b   [1:STAGES];
  logic       first     [1:STAGES];
  logic       last      [1:STAGES];
  logic       last_pass [1:STAGES];
  logic       final_write [1:STAGES];
  logic [4:0] edge_step [1:STAGES];
  logic [5:0] column    [1:STAGES];
  logic [6:0] target    [3:STAGES];
  logic [6:0] target_2;
  logic [6:0] shift_1;
  logic [1:0] pass_1;
  logic [6:0] rotation_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= issue;
      for (int stage = 2; stage <= STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  // A write in stage 7 holds the macros in the next cycle, when a read issued now would reach them
  always_ff @(posedge clk) begin
    if (rst) begin
      port_busy <= 1'b0;
    end else begin
      port_busy <= valid[6] && sweep_b[6];
    end
  end

  always_ff @(posedge clk) begin
    sweep_b[1]   <= head.sweep_b;
    first[1]     <= head.first;
    last[1]      <= head.last;
    last_pass[1] <= head.last_pass;
    final_write[1] <= head.final_write;
    edge_step[1] <= head.edge_index;
    column[1]    <= head.column;
    tag[1]       <= head.first ? !current_tag : current_tag;
    shift_1      <= head.shift;
    pass_1       <= head.pass;
    for (int stage = 2; stage <= STAGES; stage++) begin
      sweep_b[stage]   <= sweep_b[stage-1];
      first[stage]     <= first[stage-1];
      last[stage]      <= last[stage-1];
      last_pass[stage] <= last_pass[stage-1];
      final_write[stage] <= final_write[stage-1];
      edge_step[stage] <= edge_step[stage-1];
      column[stage]    <= column[stage-1];
      tag[stage]       <= tag[stage-1];
    end
    target[3] <= target_2;
    for (int stage = 4; stage <= STAGES; stage++) begin
      target[stage] <= target[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stored rotation per column
  // ---------------------------------------------------------------------------
  // Position s of a stored column holds natural position (s + rotation) mod 127.
  // A column is written back in the rotation it was read in for its pass, so
  // the rotation changes at the write, together with the word.
  logic [6:0] rotation [COLUMNS];
  logic [6:0] rotation_padded [64];
  logic [7:0] target_sum;
  logic [7:0] amount_difference;

  assign write_7  = valid[7] && sweep_b[7];
  assign column_7 = column[7];

  // A loaded codeword is in natural order
  always_ff @(posedge clk) begin
    for (int index = 0; index < COLUMNS; index++) begin
      if (state == PREPARE) begin
        rotation[index] <= 7'd0;
      end else if (write_7 && column_7 == 6'(index)) begin
        rotation[index] <= target[7];
      end
    end
  end

  // Column numbers reach 63, so the read sees 64 rotations
  for (genvar index = 0; index < 64; index++) begin : g_rotation_read
    if (index < COLUMNS) begin : g_column
      assign rotation_padded[index] = rotation[index];
    end else begin : g_spare
      assign rotation_padded[index] = 7'd0;
    end
  end

  // Stage 1: rotation of the read and the pass's target rotation
  assign target_sum = 8'(shift_1) + 8'(LANES) * 8'(pass_1);

  always_ff @(posedge clk) begin
    rotation_2 <= rotation_padded[column[1]];
    target_2   <= target_sum >= 8'(CIRCULANT) ? 7'(target_sum - 8'(CIRCULANT)) : 7'(target_sum);
  end

  // Stage 2: rotator amount
  assign amount_difference = 8'(target_2) - 8'(rotation_2);

  always_ff @(posedge clk) begin
    if (amount_difference[7]) begin
      rotation_amount <= 7'(amount_difference + 8'(CIRCULANT));
    end else begin
      rotation_amount <= 7'(amount_difference);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage outputs
  // ---------------------------------------------------------------------------
  assign sweep_a_2   = valid[2] && !sweep_b[2];
  assign sweep_b_2   = valid[2] && sweep_b[2];
  assign first_2     = first[2];
  assign edge_2      = edge_step[2];
  assign last_pass_2 = last_pass[2];
  assign advance     = valid[2] && first[2];

  assign write_request = write_7;
  assign write_column  = column_7;

  assign count_parity = valid[7] && !sweep_b[7] && last[7];
  assign store_start  = count_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_valid <= 1'b0;
    end else begin
      hd_valid <= write_7 && final_write[7] && last_pass[7];
    end
  end

  always_ff @(posedge clk) begin
    hd_column   <= column_7;
    hd_rotation <= target[7];
  end

  // ---------------------------------------------------------------------------
  // Check-memory records
  // ---------------------------------------------------------------------------
  // Records follow the passes in order from address 0. The record after the
  // staged one is loaded when a pass advances into the lanes, and the lanes'
  // record is stored once the pass's minima are final. A record step is at
  // least a pass apart from the one before, and SETUP covers the first, so the
  // words of the next record come registered from the ROM.
  logic [7:0] record_address;
  logic [3:0] record_words;
  logic       record_wrap;
  logic       record_layer_last;
  logic [7:0] staged_base;
  logic [3:0] staged_words;
  logic [7:0] lane_base;
  logic       record_step;

  assign record_wrap       = record_layer == 6'd0 && record_pass == 2'd0;
  assign record_layer_last = record_layer == layers - 6'd1;
  assign record_step       = state == PREPARE || advance;

  assign load_start = record_step;
  assign load_zero  = state == PREPARE || (iteration == 4'd1 && !record_wrap);
  assign load_base  = record_address;
  assign load_words = record_words;

  always_ff @(posedge clk) begin
    record_words <= rom_record_words;
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      record_layer   <= 6'd0;
      record_pass    <= 2'd0;
      record_address <= 8'd0;
    end else if (record_step) begin
      if (record_pass != 2'(PASSES - 1)) begin
        record_pass    <= record_pass + 2'd1;
        record_address <= record_address + 8'(record_words);
      end else if (!record_layer_last) begin
        record_pass    <= 2'd0;
        record_layer   <= record_layer + 6'd1;
        record_address <= record_address + 8'(record_words);
      end else begin
        record_pass    <= 2'd0;
        record_layer   <= 6'd0;
        record_address <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_step) begin
      staged_base  <= record_address;
      staged_words <= record_words;
    end
    if (advance) begin
      lane_base <= staged_base;
    end
  end

  // Words of the lanes' record gate the next pass, so they start known
  always_ff @(posedge clk) begin
    if (rst || state == PREPARE) begin
      lane_words <= 4'd0;
    end else if (advance) begin
      lane_words <= staged_words;
    end
  end

  assign store_base  = lane_base;
  assign store_words = lane_words;

endmodule
