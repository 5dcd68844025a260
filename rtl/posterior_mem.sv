// ---------------------------------------------------------------------------
// posterior_mem.sv : posterior memory PM0 to PM3 with port registers
// ---------------------------------------------------------------------------

module posterior_mem
  import dtmb_fec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Load port
  input  logic                 load_valid,
  input  logic [5:0]           load_column,
  input  logic [WORD_BITS-1:0] load_word,

  // Decoder accesses, one cycle ahead of the macros
  input  logic                 read_request,
  input  logic [5:0]           read_column,
  input  logic                 write_request,
  input  logic [5:0]           write_column,
  input  logic [WORD_BITS-1:0] write_word,

  // Read word two cycles after its request, and the word being written
  output logic [WORD_BITS-1:0] read_word,
  output logic [WORD_BITS-1:0] written_word
);

  localparam int MACRO_BITS = 4 * 256;

  // ---------------------------------------------------------------------------
  // Macro pin registers
  // ---------------------------------------------------------------------------
  logic                  memory_enable;
  logic                  memory_write;
  logic [5:0]            memory_address;
  logic [WORD_BITS-1:0]  memory_write_data;
  logic [MACRO_BITS-1:0] macro_write_data;
  logic [MACRO_BITS-1:0] macro_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= 6'd0;
    end else begin
      memory_enable  <= load_valid || write_request || read_request;
      memory_write   <= load_valid || write_request;
      if (load_valid) begin
        memory_address <= load_column;
      end else if (write_request) begin
        memory_address <= write_column;
      end else begin
        memory_address <= read_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      memory_write_data <= load_word;
    end else begin
      memory_write_data <= write_word;
    end
  end

  assign macro_write_data = MACRO_BITS'(memory_write_data);
  assign written_word     = memory_write_data;

  sram_64x256 u_pm0 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (macro_write_data[255:0]),
    .read_data  (macro_read_data[255:0])
  );

  sram_64x256 u_pm1 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (macro_write_data[511:256]),
    .read_data  (macro_read_data[511:256])
  );

  sram_64x256 u_pm2 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (macro_write_data[767:512]),
    .read_data  (macro_read_data[767:512])
  );

  sram_64x256 u_pm3 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (macro_write_data[1023:768]),
    .read_data  (macro_read_data[1023:768])
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_word <= macro_read_data[WORD_BITS-1:0];
  end

endmodule
