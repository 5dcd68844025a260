// ---------------------------------------------------------------------------
// llr_ingest.sv : LLR beat intake, codeword framing and load
// ---------------------------------------------------------------------------

module llr_ingest (
  input  logic         clk,
  input  logic         rst,

  // LLR port
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [634:0] llr_data,
  input  logic [1:0]   llr_channel,
  input  logic [1:0]   llr_rate,
  input  logic [2:0]   llr_qam,
  input  logic         llr_frame_start,

  // Settings
  input  logic [3:0]   channel_enable,
  input  logic [3:0]   max_iter,
  input  logic [3:0]   min_iter,

  // Decoder load port
  input  logic         load_ready,
  output logic         load_valid,
  output logic [5:0]   load_column,
  output logic [888:0] load_word,
  output logic         start,
  output logic [1:0]   start_rate,
  output logic [3:0]   start_max_iter,
  output logic [3:0]   start_min_iter,

  // Hard-decision slot
  input  logic         slot_free,
  output logic         loading,
  output logic [1:0]   start_channel,
  output logic [4:0]   start_index,
  output logic         start_has_reset,
  output logic [2:0]   start_reset_at,

  // Error events
  output logic [1:0]   error_count
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic         ready_q;
  logic         beat_valid;
  logic [634:0] beat_data;
  logic [1:0]   beat_channel;
  logic [1:0]   beat_rate;
  logic [2:0]   beat_qam;
  logic         beat_frame_start;

  // Ready is high only when the beat can be taken whatever it holds, so every
  // transferred beat is processed in the next cycle and nothing waits here.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= llr_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data        <= llr_data;
    beat_channel     <= llr_channel;
    beat_rate        <= llr_rate;
    beat_qam         <= llr_qam;
    beat_frame_start <= llr_frame_start;
  end

  assign llr_ready = ready_q;

  // ==========================================================================
  // Decoder and slot availability
  // ==========================================================================

  logic load_ready_q;
  logic slot_free_q;
  logic claim;
  logic claim_next;
  logic room_next;
  logic last_load_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ready_q <= 1'b0;
      slot_free_q  <= 1'b0;
    end else begin
      load_ready_q <= load_ready;
      slot_free_q  <= slot_free;
    end
  end

  // Claim covers the cycles between the last load beat and the decoder
  // dropping load_ready, which the registered copy sees late.
  assign claim_next = (claim & load_ready_q) | last_load_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim <= 1'b0;
    end else begin
      claim <= claim_next;
    end
  end

  assign room_next = load_ready_q & slot_free_q & ~claim_next;

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       hunting;
  logic       in_codeword;
  logic [5:0] beat_index;
  logic [1:0] codeword_channel;
  logic       codeword_load;

  logic restart;
  logic beat_zero;
  logic middle;

  assign restart   = in_codeword & (beat_frame_start | (beat_channel != codeword_channel));
  assign beat_zero = (~in_codeword & (~hunting | beat_frame_start)) | (restart & beat_frame_start);
  assign middle    = in_codeword & ~restart;

  // Context decision for beat 0
  logic       context_load;
  logic       context_error;
  logic [4:0] context_start;
  logic       context_has_reset;
  logic [2:0] context_reset_at;

  channel_context u_context (
    .clk            (clk),
    .rst            (rst),
    .evaluate       (beat_valid & beat_zero),
    .lose_count     (beat_valid & restart),
    .channel        (beat_channel),
    .rate           (beat_rate),
    .qam            (beat_qam),
    .frame_start    (beat_frame_start),
    .channel_enable (channel_enable),
    .load           (context_load),
    .error          (context_error),
    .start_index    (context_start),
    .has_reset      (context_has_reset),
    .reset_at       (context_reset_at)
  );

  // Next framing state
  logic       hunting_next;
  logic       in_codeword_next;
  logic [5:0] beat_index_next;
  logic       codeword_load_next;

  assign last_load_beat = beat_valid & middle & codeword_load & (beat_index == 6'd58);

  always_comb begin
    hunting_next       = hunting;
    in_codeword_next   = in_codeword;
    beat_index_next    = beat_index;
    codeword_load_next = codeword_load;
    if (beat_valid) begin
      if (beat_zero) begin
        hunting_next       = 1'b0;
        in_codeword_next   = 1'b1;
        beat_index_next    = 6'd1;
        codeword_load_next = context_load;
      end else if (restart) begin
        hunting_next     = 1'b1;
        in_codeword_next = 1'b0;
      end else if (middle) begin
        beat_index_next = beat_index + 6'd1;
        if (beat_index == 6'd58) begin
          in_codeword_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hunting       <= 1'b1;
      in_codeword   <= 1'b0;
      beat_index    <= '0;
      codeword_load <= 1'b0;
    end else begin
      hunting       <= hunting_next;
      in_codeword   <= in_codeword_next;
      beat_index    <= beat_index_next;
      codeword_load <= codeword_load_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_channel <= '0;
    end else if (beat_valid & beat_zero) begin
      codeword_channel <= beat_channel;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready for the next edge looks at the beat transferred on this edge, so a
  // load ends without taking a beat 0 and beats 1 to 58 are never held. Only
  // llr_valid, llr_frame_start and llr_channel enter, through a few gates.
  logic       transfer;
  logic [1:0] channel_next;
  logic       port_restart;
  logic       ready_no_beat;
  logic       ready_with_beat;
  logic       ready_next;

  assign transfer      = llr_valid & ready_q;
  assign channel_next  = (beat_valid & beat_zero) ? beat_channel : codeword_channel;
  assign port_restart  = llr_frame_start | (llr_channel != channel_next);
  assign ready_no_beat = in_codeword_next | room_next;

  always_comb begin
    if (~in_codeword_next | port_restart) begin
      ready_with_beat = room_next;
    end else if (beat_index_next != 6'd58) begin
      ready_with_beat = 1'b1;
    end else begin
      ready_with_beat = room_next & ~codeword_load_next;
    end
  end

  assign ready_next = transfer ? ready_with_beat : ready_no_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ==========================================================================
  // Column load
  // ==========================================================================

  logic [1:0] codeword_rate;
  logic [5:0] parity_start;
  logic       punctured;

  always_comb begin
    case (codeword_rate)
      2'd0:    parity_start = 6'd24;
      2'd1:    parity_start = 6'd36;
      default: parity_start = 6'd48;
    endcase
  end

  assign punctured = ~beat_zero & (beat_index == parity_start);

  // Every beat of a codeword is written, also of one being discarded. The
  // decoder is idle and holds no started codeword whenever a beat is taken,
  // and the next load overwrites such columns, so the context decision stays
  // off the path into the decoder's write register.
  assign load_valid  = beat_valid & (beat_zero | middle);
  assign load_column = beat_zero ? 6'd0 : beat_index;

  // Sign extension, with the first five positions of the first parity column forced to 0
  always_comb begin
    for (int p = 0; p < 127; p++) begin
      load_word[7*p +: 7] = {{2{beat_data[5*p+4]}}, beat_data[5*p +: 5]};
      if (punctured && p < 5) begin
        load_word[7*p +: 7] = '0;
      end
    end
  end

  // ==========================================================================
  // Codeword settings sampled at beat 0
  // ==========================================================================

  logic [3:0] max_iter_clamped;

  always_comb begin
    if (max_iter == 4'd0) begin
      max_iter_clamped = 4'd1;
    end else if (max_iter > 4'd12) begin
      max_iter_clamped = 4'd12;
    end else begin
      max_iter_clamped = max_iter;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_rate   <= '0;
      start_max_iter  <= 4'd1;
      start_min_iter  <= '0;
      start_index     <= '0;
      start_has_reset <= 1'b0;
      start_reset_at  <= '0;
    end else if (beat_valid & beat_zero) begin
      codeword_rate   <= beat_rate;
      start_max_iter  <= max_iter_clamped;
      start_min_iter  <= min_iter;
      start_index     <= context_start;
      start_has_reset <= context_has_reset;
      start_reset_at  <= context_reset_at;
    end
  end

  assign start_rate    = codeword_rate;
  assign start_channel = codeword_channel;

  // A codeword being loaded counts as holding a slot until its start
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
    end else if (beat_valid & beat_zero & context_load) begin
      loading <= 1'b1;
    end else if (start | (beat_valid & restart & codeword_load)) begin
      loading <= 1'b0;
    end
  end

  // Start after the last column
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= last_load_beat;
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
    end else begin
      error_count <= {1'b0, beat_valid & restart} + {1'b0, beat_valid & beat_zero & context_error};
    end
  end

endmodule
