// ---------------------------------------------------------------------------
// hd_buffer.sv : hard-decision slots, descriptors and HD0/HD1 access
// ---------------------------------------------------------------------------

module hd_buffer (
  input  logic         clk,
  input  logic         rst,

  // Slot reservation at decoder start
  input  logic         start,
  input  logic [1:0]   start_channel,
  input  logic [1:0]   start_rate,
  input  logic [4:0]   start_index,
  input  logic         start_has_reset,
  input  logic [2:0]   start_reset_at,
  input  logic         loading,
  output logic         slot_free,
  output logic [3:0]   held_count,

  // Codeword under decoding
  output logic [1:0]   decode_channel,
  output logic [1:0]   decode_rate,

  // Natural-order information columns, index one cycle ahead
  input  logic         next_column_valid,
  input  logic [5:0]   next_column_index,
  input  logic [126:0] column_bits,

  // BCH verdict record
  input  logic         record_request,
  input  logic [95:0]  record_word,
  output logic         record_done,

  // Output side
  output logic         packet_ready,
  output logic [3:0]   packet_slot,
  output logic [1:0]   packet_channel,
  output logic [1:0]   packet_rate,
  output logic [4:0]   packet_index,
  output logic         packet_has_reset,
  output logic [2:0]   packet_reset_at,
  input  logic         packet_read,
  input  logic         packet_sent,
  input  logic         read_request,
  input  logic [8:0]   read_address,
  output logic         read_grant,
  output logic [127:0] read_data
);

  // Ten slots of 48 words hold ten codewords of any rate. Words 480 to 489
  // hold the verdict record of each slot.
  localparam int SLOTS       = 10;
  localparam int SLOT_WORDS  = 48;
  localparam int RECORD_BASE = 480;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  // ==========================================================================
  // Slot ring
  // ==========================================================================

  // Slots are taken at decoder start in ring order, read out in the same
  // order, and released when the packet's last beat has left the block.
  logic [3:0] tail;
  logic [3:0] read_slot;
  logic [3:0] count;
  logic [3:0] decode_slot;
  logic [8:0] decode_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail      <= '0;
      read_slot <= '0;
      count     <= '0;
    end else begin
      if (start) begin
        tail <= next_slot(tail);
      end
      if (packet_read) begin
        read_slot <= next_slot(read_slot);
      end
      if (start & ~packet_sent) begin
        count <= count + 4'd1;
      end
      if (packet_sent & ~start) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_slot    <= '0;
      decode_base    <= '0;
      decode_channel <= '0;
      decode_rate    <= '0;
    end else if (start) begin
      decode_slot    <= tail;
      decode_base    <= 9'(tail * SLOT_WORDS);
      decode_channel <= start_channel;
      decode_rate    <= start_rate;
    end
  end

  // The codeword being loaded holds a slot in the count before its start
  assign slot_free  = count < 4'(SLOTS);
  assign held_count = count + {3'd0, loading};

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  // Descriptor fields: channel, rate, scrambler start index, frame reset and its BCH codeword
  typedef struct packed {
    logic [1:0] channel;
    logic [1:0] rate;
    logic [4:0] index;
    logic       has_reset;
    logic [2:0] reset_at;
  } descriptor_t;

  descriptor_t      descriptor [SLOTS];
  logic [SLOTS-1:0] slot_complete;

  // Slot pointers never pass 9, and a pointer outside the ring selects nothing
  function automatic descriptor_t select(input descriptor_t table_in [SLOTS], input logic [3:0] slot);
    descriptor_t chosen;
    chosen = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        chosen = table_in[s];
      end
    end
    return chosen;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        descriptor[s] <= '0;
      end
    end else if (start) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (tail == 4'(s)) begin
          descriptor[s] <= '{start_channel, start_rate, start_index, start_has_reset, start_reset_at};
        end
      end
    end
  end

  // Complete from the verdict record until the output stage has read the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_complete <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (record_done && decode_slot == 4'(s)) begin
          slot_complete[s] <= 1'b1;
        end
        if (packet_read && read_slot == 4'(s)) begin
          slot_complete[s] <= 1'b0;
        end
      end
    end
  end

  descriptor_t reading;

  assign reading = select(descriptor, read_slot);

  assign packet_ready     = |(slot_complete & SLOTS'(1 << read_slot));
  assign packet_slot      = read_slot;
  assign packet_channel   = reading.channel;
  assign packet_rate      = reading.rate;
  assign packet_index     = reading.index;
  assign packet_has_reset = reading.has_reset;
  assign packet_reset_at  = reading.reset_at;

  // ==========================================================================
  // Memory access
  // ==========================================================================

  // Writes take the port first, and a read to the same macro waits.
  logic [7:0] column_address;
  logic [7:0] record_address;
  logic [1:0] column_select;
  logic       record_select;
  logic [1:0] write_select;
  logic [1:0] read_select;

  // The column address and its macro are formed a cycle early, off the
  // arbitration path
  logic [8:0] next_column_address;

  assign next_column_address = decode_base + 9'(next_column_index);

  always_ff @(posedge clk) begin
    column_address <= next_column_address[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_select <= '0;
    end else begin
      column_select[0] <= next_column_valid & ~next_column_address[8];
      column_select[1] <= next_column_valid & next_column_address[8];
    end
  end

  assign record_address = 8'(RECORD_BASE - 256) + 8'(decode_slot);

  assign record_select    = record_request & ~column_select[1];
  assign record_done      = record_select;

  assign write_select[0] = column_select[0];
  assign write_select[1] = column_select[1] | record_select;

  assign read_grant     = read_request & ~write_select[read_address[8]];
  assign read_select[0] = read_grant & ~read_address[8];
  assign read_select[1] = read_grant & read_address[8];

  logic [7:0]   macro_address [2];
  logic [127:0] macro_write_data [2];
  logic [127:0] macro_read_data [2];

  assign macro_address[0]    = column_select[0] ? column_address : read_address[7:0];
  assign macro_write_data[0] = {1'b0, column_bits};

  always_comb begin
    if (column_select[1]) begin
      macro_address[1]    = column_address;
      macro_write_data[1] = {1'b0, column_bits};
    end else if (record_select) begin
      macro_address[1]    = record_address;
      macro_write_data[1] = {32'd0, record_word};
    end else begin
      macro_address[1]    = read_address[7:0];
      macro_write_data[1] = {1'b0, column_bits};
    end
  end

  sram_256x128 u_hd0 (
    .clk        (clk),
    .enable     (write_select[0] | read_select[0]),
    .write      (write_select[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  sram_256x128 u_hd1 (
    .clk        (clk),
    .enable     (write_select[1] | read_select[1]),
    .write      (write_select[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  // Read data leaves the macro one cycle after the access
  logic read_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_macro <= 1'b0;
    end else if (read_grant) begin
      read_macro <= read_address[8];
    end
  end

  assign read_data = read_macro ? macro_read_data[1] : macro_read_data[0];

endmodule
