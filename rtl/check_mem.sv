// ---------------------------------------------------------------------------
// check_mem.sv : check-message memory CM0 to CM3 and record sequencer
// ---------------------------------------------------------------------------

module check_mem
  import dtmb_fec_pkg::*;
#(
  parameter int  MAX_DEGREE   = 32,
  localparam int RECORD_BITS  = 14 + MAX_DEGREE,
  localparam int MEMORY_BITS  = 4 * 128,
  localparam int RECORD_WORDS = (LANES * RECORD_BITS + MEMORY_BITS - 1) / MEMORY_BITS
) (
  input  logic                         clk,
  input  logic                         rst,

  // Store of the record held in the lanes
  input  logic                         store_start,
  input  logic [7:0]                   store_base,
  input  logic [3:0]                   store_words,
  input  logic [LANES*RECORD_BITS-1:0] records,

  // Load of the next record into the staging registers
  input  logic                         load_start,
  input  logic                         load_zero,
  input  logic [7:0]                   load_base,
  input  logic [3:0]                   load_words,
  output logic                         load_done,

  // Staging words to the lanes
  output logic                         staged_clear,
  output logic                         staged_valid,
  output logic [3:0]                   staged_index,
  output logic [MEMORY_BITS-1:0]       staged_word
);

  localparam int PADDED_BITS = RECORD_WORDS * MEMORY_BITS;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // A store starts in the cycle it is requested and owns the port until its last
  // word, because the lanes overwrite the record soon after. Loads take the rest.
  logic       store_active;
  logic [3:0] store_index;
  logic [3:0] store_last;
  logic [7:0] store_address;
  logic       load_active;
  logic [3:0] load_index;
  logic [3:0] load_last;
  logic [7:0] load_address;
  logic       store_capture;
  logic       load_read;

  assign store_capture = store_start || store_active;
  assign load_read     = load_active && !store_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_active <= 1'b0;
    end else if (store_start) begin
      store_active <= store_words > 4'd1;
    end else if (store_active && store_index == store_last) begin
      store_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_start) begin
      store_index   <= 4'd1;
      store_last    <= store_words - 4'd1;
      store_address <= store_base + 8'd1;
    end else if (store_active) begin
      store_index   <= store_index + 4'd1;
      store_address <= store_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
    end else if (load_start) begin
      load_active <= !load_zero;
    end else if (load_read && load_index == load_last) begin
      load_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_index   <= 4'd0;
      load_last    <= load_words - 4'd1;
      load_address <= load_base;
    end else if (load_read) begin
      load_index   <= load_index + 4'd1;
      load_address <= load_address + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Record word to store
  // ---------------------------------------------------------------------------
  logic [PADDED_BITS-1:0] record_padded;
  logic [3:0]             word_select;
  logic [MEMORY_BITS-1:0] store_word;

  assign record_padded = PADDED_BITS'(records);
  assign word_select   = store_start ? 4'd0 : store_index;

  always_comb begin
    store_word = record_padded[MEMORY_BITS-1:0];
    for (int word = 1; word < RECORD_WORDS; word++) begin
      if (word_select == 4'(word)) begin
        store_word = record_padded[MEMORY_BITS*word +: MEMORY_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro pin registers
  // ---------------------------------------------------------------------------
  logic                   memory_enable;
  logic                   memory_write;
  logic [7:0]             memory_address;
  logic [MEMORY_BITS-1:0] memory_write_data;
  logic [MEMORY_BITS-1:0] memory_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= 8'd0;
    end else begin
      memory_enable  <= store_capture || load_read;
      memory_write   <= store_capture;
      if (store_start) begin
        memory_address <= store_base;
      end else if (store_active) begin
        memory_address <= store_address;
      end else begin
        memory_address <= load_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    memory_write_data <= store_word;
  end

  sram_256x128 u_cm0 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[127:0]),
    .read_data  (memory_read_data[127:0])
  );

  sram_256x128 u_cm1 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[255:128]),
    .read_data  (memory_read_data[255:128])
  );

  sram_256x128 u_cm2 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[383:256]),
    .read_data  (memory_read_data[383:256])
  );

  sram_256x128 u_cm3 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[511:384]),
    .read_data  (memory_read_data[511:384])
  );

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  logic       read_valid_1;
  logic       read_valid_2;
  logic       read_last_1;
  logic       read_last_2;
  logic       read_last_3;
  logic [3:0] read_index_1;
  logic [3:0] read_index_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      read_valid_1 <= load_read;
      read_valid_2 <= read_valid_1;
      staged_valid <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_index_1 <= load_index;
    read_index_2 <= read_index_1;
    staged_index <= read_index_2;
    read_last_1  <= load_index == load_last;
    read_last_2  <= read_last_1;
    read_last_3  <= read_last_2;
    staged_word  <= memory_read_data;
  end

  // A load of zeros clears the staging registers one cycle after its request
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_clear <= 1'b0;
    end else begin
      staged_clear <= load_start && load_zero;
    end
  end

  assign load_done = (staged_valid && read_last_3) || staged_clear;

endmodule
