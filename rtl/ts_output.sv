// ---------------------------------------------------------------------------
// ts_output.sv : correction, descrambler, byte packer and stream master
// ---------------------------------------------------------------------------

module ts_output (
  input  logic         clk,
  input  logic         rst,

  // Hard-decision buffer
  input  logic         packet_ready,
  input  logic [3:0]   packet_slot,
  input  logic [1:0]   packet_channel,
  input  logic [1:0]   packet_rate,
  input  logic [4:0]   packet_index,
  input  logic         packet_has_reset,
  input  logic [2:0]   packet_reset_at,
  output logic         packet_read,
  output logic         packet_sent,
  output logic         read_request,
  output logic [8:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] read_data,

  // Stream port
  output logic         ts_tvalid,
  input  logic         ts_tready,
  output logic [127:0] ts_tdata,
  output logic [15:0]  ts_tkeep,
  output logic         ts_tlast,
  output logic [1:0]   ts_tid,
  output logic         ts_tuser,

  output logic         active
);

  // ==========================================================================
  // Descrambler constants
  // ==========================================================================

  // State bit 14 is r1 and bit 0 is r15. Each mask below selects the bits of
  // a chunk's starting state that are summed into one output or next-state bit.
  function automatic logic [29:0][14:0] prbs_output_masks();
    logic [14:0][14:0] state;
    logic [14:0]       feedback;
    logic [29:0][14:0] masks;
    for (int b = 0; b < 15; b++) begin
      state[b] = 15'(1) << b;
    end
    for (int s = 0; s < 30; s++) begin
      feedback = state[1] ^ state[0];
      masks[s] = feedback;
      for (int b = 0; b < 14; b++) begin
        state[b] = state[b+1];
      end
      state[14] = feedback;
    end
    return masks;
  endfunction

  function automatic logic [14:0][14:0] prbs_advance_masks();
    logic [14:0][14:0] state;
    logic [14:0]       feedback;
    for (int b = 0; b < 15; b++) begin
      state[b] = 15'(1) << b;
    end
    for (int s = 0; s < 128; s++) begin
      feedback = state[1] ^ state[0];
      for (int b = 0; b < 14; b++) begin
        state[b] = state[b+1];
      end
      state[14] = feedback;
    end
    return state;
  endfunction

  localparam logic [29:0][14:0] PRBS_OUTPUT  = prbs_output_masks();
  localparam logic [14:0][14:0] PRBS_ADVANCE = prbs_advance_masks();

  // ==========================================================================
  // Reader
  // ==========================================================================

  // Slot s holds its columns at words 48s to 48s+47 and its verdict record at word 480+s
  localparam logic [8:0] SLOT_WORDS  = 9'd48;
  localparam logic [8:0] RECORD_BASE = 9'd480;

  typedef enum logic {
    READ_IDLE,
    READ_WORDS
  } read_state_t;

  read_state_t read_state;
  logic [8:0]  address_q;
  logic [5:0]  remaining;
  logic        hold_next;
  logic        issued;
  logic [5:0]  last_column;

  always_comb begin
    case (packet_rate)
      2'd0:    last_column = 6'd23;
      2'd1:    last_column = 6'd35;
      default: last_column = 6'd47;
    endcase
  end

  // The record read of the next slot issues straight from idle
  assign read_request = ((read_state != READ_IDLE) | packet_ready) & ~hold_next;
  assign read_address = (read_state == READ_IDLE) ? RECORD_BASE + 9'(packet_slot) : address_q;
  assign issued       = read_request & read_grant;
  assign packet_read  = issued & (read_state == READ_WORDS) & (remaining == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      address_q  <= '0;
      remaining  <= '0;
    end else if (issued) begin
      if (read_state == READ_WORDS) begin
        address_q <= address_q + 9'd1;
        remaining <= remaining - 6'd1;
        if (remaining == 6'd0) begin
          read_state <= READ_IDLE;
        end
      end else begin
        read_state <= READ_WORDS;
        address_q  <= SLOT_WORDS * 9'(packet_slot);
        remaining  <= last_column;
      end
    end
  end

  // ==========================================================================
  // Returned items
  // ==========================================================================

  // A read is issued only when the hold register is sure to be free when its
  // data returns, so a returning item never meets a held one.
  logic         returning;
  logic         hold_valid;
  logic [126:0] hold_data;
  logic         item_valid;
  logic [126:0] item;
  logic         consume;

  assign item_valid = hold_valid | returning;
  assign item       = hold_valid ? hold_data : read_data[126:0];
  assign hold_next  = item_valid & ~consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      returning  <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      returning  <= issued;
      hold_valid <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (returning) begin
      hold_data <= read_data[126:0];
    end
  end

  // ==========================================================================
  // Chunker
  // ==========================================================================

  // Chunk n (0 to 5) of a BCH codeword holds data bits 128n to 128n+127,
  // which start at bit n of column n, so it is cut from the previous and the
  // current column at a fixed offset. Chunk 5 has 112 bits.
  // Verdict of a BCH codeword: [11] failed, [10] data bit to invert, [9:0] its position
  logic         expect_record;
  logic [95:0]  record;
  logic [1:0]   current_channel;
  logic [2:0]   last_bch;
  logic [4:0]   current_index;
  logic         current_has_reset;
  logic [2:0]   current_reset_at;
  logic [2:0]   bch;
  logic [2:0]   place;
  logic [126:0] previous;
  logic         final_pending;
  logic [11:0]  verdict;
  logic [14:0]  prbs;
  logic         chunk_valid;
  logic         chunk_free;
  logic         needs_chunk;
  logic         final_fire;
  logic         chunk_load;
  logic         first_word;
  logic         last_word;

  assign first_word  = ~expect_record & (place == 3'd0) & (bch == 3'd0);
  assign needs_chunk = ~expect_record & ~first_word;
  assign consume     = item_valid & (~final_pending | chunk_free) & (~needs_chunk | chunk_free);
  assign final_fire  = final_pending & chunk_free;
  assign chunk_load  = (consume & needs_chunk) | final_fire;
  assign last_word   = (place == 3'd5) & (bch == last_bch);

  // Scrambler index of the BCH codeword that starts with this word
  logic [4:0]  scrambler_index;
  logic [14:0] table_state;

  always_comb begin
    if (current_has_reset & (bch >= current_reset_at)) begin
      scrambler_index = 5'(bch - current_reset_at);
    end else begin
      scrambler_index = current_index + 5'(bch);
    end
  end

  scrambler_table u_scrambler_table (
    .index (scrambler_index),
    .state (table_state)
  );

  logic [14:0] prbs_advanced;

  always_comb begin
    for (int b = 0; b < 15; b++) begin
      prbs_advanced[b] = ^(prbs & PRBS_ADVANCE[b]);
    end
  end

  // Next chunker state
  logic       expect_record_next;
  logic       final_pending_next;
  logic [2:0] bch_next;
  logic [2:0] place_next;

  always_comb begin
    expect_record_next = expect_record;
    final_pending_next = final_pending & ~final_fire;
    bch_next           = bch;
    place_next         = place;
    if (consume) begin
      if (expect_record) begin
        expect_record_next = 1'b0;
        bch_next           = '0;
        place_next         = '0;
      end else if (place == 3'd5) begin
        place_next = '0;
        bch_next   = bch + 3'd1;
        if (last_word) begin
          final_pending_next = 1'b1;
          expect_record_next = 1'b1;
        end
      end else begin
        place_next = place + 3'd1;
      end
    end
  end

  // The chunk number selects the cut of all 128 bits, so it is registered
  // with the state it follows from.
  logic [2:0] chunk_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_record <= 1'b1;
      final_pending <= 1'b0;
      bch           <= '0;
      place         <= '0;
      chunk_number  <= 3'd5;
    end else begin
      expect_record <= expect_record_next;
      final_pending <= final_pending_next;
      bch           <= bch_next;
      place         <= place_next;
      chunk_number  <= (final_pending_next | (place_next == 3'd0)) ? 3'd5 : place_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      if (expect_record) begin
        record            <= item[95:0];
        current_channel   <= packet_channel;
        current_index     <= packet_index;
        current_has_reset <= packet_has_reset;
        current_reset_at  <= packet_reset_at;
        case (packet_rate)
          2'd0:    last_bch <= 3'd3;
          2'd1:    last_bch <= 3'd5;
          default: last_bch <= 3'd7;
        endcase
      end else begin
        previous <= item;
        if (place == 3'd0) begin
          verdict <= record[12*bch +: 12];
          prbs    <= table_state;
        end else begin
          prbs <= prbs_advanced;
        end
      end
    end
  end

  // Chunk assembly
  logic [131:0] joined;
  logic [127:0] chunk_bits;
  logic [127:0] flip;
  logic [127:0] scramble;
  logic [127:0] clear_bits;
  logic [127:0] chunk_bytes;

  assign joined       = {item[4:0], previous};

  always_comb begin
    case (chunk_number)
      3'd0:    chunk_bits = joined[127:0];
      3'd1:    chunk_bits = joined[128:1];
      3'd2:    chunk_bits = joined[129:2];
      3'd3:    chunk_bits = joined[130:3];
      3'd4:    chunk_bits = joined[131:4];
      default: chunk_bits = {16'd0, joined[116:5]};
    endcase
  end

  always_comb begin
    flip = '0;
    if (verdict[10] && verdict[9:7] == chunk_number) begin
      flip[verdict[6:0]] = 1'b1;
    end
  end

  // The first 30 outputs come from the state. Later ones use the squared
  // recurrence p(t) = p(t-28) ^ p(t-30), which shares the XOR terms.
  always_comb begin
    for (int s = 0; s < 30; s++) begin
      scramble[s] = ^(prbs & PRBS_OUTPUT[s]);
    end
    for (int s = 30; s < 128; s++) begin
      scramble[s] = scramble[s-28] ^ scramble[s-30];
    end
  end

  assign clear_bits = chunk_bits ^ flip ^ scramble;

  // The first data bit of each byte is its most significant bit
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int t = 0; t < 8; t++) begin
        chunk_bytes[8*m + 7 - t] = clear_bits[8*m + t];
      end
    end
    if (chunk_number == 3'd5) begin
      chunk_bytes[127:112] = '0;
    end
  end

  // ==========================================================================
  // Chunk register
  // ==========================================================================

  logic [127:0] chunk_data;
  logic         chunk_short;
  logic         chunk_last;
  logic         chunk_failed;
  logic [1:0]   chunk_channel;
  logic         chunk_taken;
  logic         skid_valid;
  logic         flush_pending;

  assign chunk_taken = chunk_valid & ~skid_valid & ~flush_pending;
  assign chunk_free  = ~chunk_valid | chunk_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else if (chunk_free) begin
      chunk_valid <= chunk_load;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      chunk_data    <= chunk_bytes;
      chunk_short   <= chunk_number == 3'd5;
      chunk_last    <= final_fire;
      chunk_failed  <= verdict[11];
      chunk_channel <= current_channel;
    end
  end

  // ==========================================================================
  // Byte packer
  // ==========================================================================

  // Staged bytes are counted in pairs, since every chunk has an even length.
  logic [2:0]   pairs;
  logic [111:0] staging;
  logic         staging_failed;
  logic [1:0]   staging_channel;
  logic [127:0] rotated;
  logic [15:0]  staged_lanes;
  logic [3:0]   total_pairs;
  logic         emit;
  logic [2:0]   pairs_after;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotated[8*i +: 8] = chunk_data[8*((i + 16 - 2*pairs) % 16) +: 8];
    end
  end

  assign total_pairs = {1'b0, pairs} + (chunk_short ? 4'd7 : 4'd8);
  assign emit        = total_pairs[3];
  assign pairs_after = total_pairs[2:0];

  // Beat offered to the output registers
  logic         push;
  logic [127:0] push_data;
  logic [15:0]  push_keep;
  logic         push_last;
  logic [1:0]   push_id;
  logic         push_user;

  always_comb begin
    push_data = '0;
    if (flush_pending) begin
      push      = ~skid_valid;
      push_keep = staged_lanes;
      push_last = 1'b1;
      push_id   = staging_channel;
      push_user = staging_failed;
      for (int i = 0; i < 14; i++) begin
        if (staged_lanes[i]) begin
          push_data[8*i +: 8] = staging[8*i +: 8];
        end
      end
    end else begin
      push      = chunk_taken & emit;
      push_keep = '1;
      push_last = chunk_last & (pairs_after == 3'd0);
      push_id   = chunk_channel;
      push_user = chunk_failed | ((pairs != 3'd0) & staging_failed);
      for (int i = 0; i < 16; i++) begin
        if (i < 14 && staged_lanes[i]) begin
          push_data[8*i +: 8] = staging[8*i +: 8];
        end else begin
          push_data[8*i +: 8] = rotated[8*i +: 8];
        end
      end
    end
  end

  // The lanes of the staged bytes are kept as a mask beside their count
  function automatic logic [15:0] lanes_of(input logic [2:0] count);
    logic [15:0] lanes;
    for (int i = 0; i < 16; i++) begin
      lanes[i] = i < 2 * count;
    end
    return lanes;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs         <= '0;
      staged_lanes  <= '0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      if (~skid_valid) begin
        pairs         <= '0;
        staged_lanes  <= '0;
        flush_pending <= 1'b0;
      end
    end else if (chunk_taken) begin
      pairs         <= pairs_after;
      staged_lanes  <= lanes_of(pairs_after);
      flush_pending <= chunk_last & (pairs_after != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_taken) begin
      staging         <= rotated[111:0];
      staging_failed  <= chunk_failed;
      staging_channel <= chunk_channel;
    end
  end

  // ==========================================================================
  // Output register and skid register
  // ==========================================================================

  // The packer sees only the registered skid flag. ts_tready itself selects
  // the output register's load, which the handshake needs in the same cycle.
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [1:0]   skid_id;
  logic         skid_user;
  logic         offer;
  logic [127:0] offer_data;
  logic [15:0]  offer_keep;
  logic         offer_last;
  logic [1:0]   offer_id;
  logic         offer_user;
  logic         output_load;

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
      skid_keep <= push_keep;
      skid_last <= push_last;
      skid_id   <= push_id;
      skid_user <= push_user;
    end
  end

  assign offer      = skid_valid | push;
  assign offer_data = skid_valid ? skid_data : push_data;
  assign offer_keep = skid_valid ? skid_keep : push_keep;
  assign offer_last = skid_valid ? skid_last : push_last;
  assign offer_id   = skid_valid ? skid_id : push_id;
  assign offer_user = skid_valid ? skid_user : push_user;

  assign output_load = offer & (~ts_tvalid | ts_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_tvalid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (~ts_tvalid | ts_tready) begin
      ts_tvalid  <= offer;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      ts_tdata <= offer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_tkeep <= '0;
      ts_tlast <= 1'b0;
      ts_tid   <= '0;
      ts_tuser <= 1'b0;
    end else if (output_load) begin
      ts_tkeep <= offer_keep;
      ts_tlast <= offer_last;
      ts_tid   <= offer_id;
      ts_tuser <= offer_user;
    end
  end

  // Slot release after the packet's last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= ts_tvalid & ts_tready & ts_tlast;
    end
  end

  // ==========================================================================
  // Clock gate request
  // ==========================================================================

  assign active = (read_state != READ_IDLE) | returning | hold_valid | ~expect_record | final_pending
                | chunk_valid | flush_pending | skid_valid | ts_tvalid | packet_sent;

endmodule
