// ---------------------------------------------------------------------------
// reg_file.sv : core-clock registers, counters and access crossing
// ---------------------------------------------------------------------------

module reg_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_crossing,

  // Crossing from the register port
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Settings
  output logic [3:0]  channel_enable,
  output logic [3:0]  max_iter,
  output logic [3:0]  min_iter,

  // Status
  input  logic [3:0]  held_count,
  input  logic        decoder_busy,

  // Counter events
  input  logic [1:0]  ingest_errors,
  input  logic        bch_event,
  input  logic [1:0]  bch_channel,
  input  logic [3:0]  bch_corrected,
  input  logic [3:0]  bch_failed
);

  localparam logic [31:0] ID_VALUE = 32'hD7B0_FEC1;

  // ==========================================================================
  // Access crossing, reset by the register-port reset
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SAMPLE,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          request_sync;
  logic          sample_write;
  logic [5:0]    sample_word;
  logic [3:0]    sample_low;
  logic [3:0]    sample_high;
  logic          perform;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .reset (rst_crossing),
    .d     (request),
    .q     (request_sync)
  );

  // Access fields are held by the handshake while the request is up
  always_ff @(posedge clk) begin
    if (rst_crossing) begin
      sample_write <= 1'b0;
      sample_word  <= '0;
      sample_low   <= '0;
      sample_high  <= '0;
    end else if (state == ACCESS_IDLE) begin
      sample_write <= write;
      sample_word  <= address[7:2];
      sample_low   <= write_data[3:0];
      sample_high  <= write_data[11:8];
    end
  end

  // An access waits while the core is in reset and completes after it
  assign perform = (state == ACCESS_SAMPLE) & ~rst;

  logic [31:0] register_value;

  always_ff @(posedge clk) begin
    if (rst_crossing) begin
      state       <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      read_data   <= '0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request_sync) begin
            state <= ACCESS_SAMPLE;
          end
        end
        ACCESS_SAMPLE: begin
          if (perform) begin
            state       <= ACCESS_DONE;
            acknowledge <= 1'b1;
            read_data   <= sample_write ? 32'd0 : register_value;
          end else begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (~request_sync) begin
            state       <= ACCESS_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic write_control;
  logic write_iteration;
  logic write_ingest;
  logic [3:0] write_corrected;
  logic [3:0] write_failed;

  assign write_control   = perform & sample_write & (sample_word == 6'h01);
  assign write_iteration = perform & sample_write & (sample_word == 6'h02);
  assign write_ingest    = perform & sample_write & (sample_word == 6'h04);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_corrected[c] = perform & sample_write & (sample_word == 6'(8 + c));
      write_failed[c]    = perform & sample_write & (sample_word == 6'(12 + c));
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_enable <= 4'hF;
    end else if (write_control) begin
      channel_enable <= sample_low;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      max_iter <= 4'd12;
      min_iter <= 4'd2;
    end else if (write_iteration) begin
      max_iter <= sample_low;
      min_iter <= sample_high;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write clears the counter, and events of the same cycle count after the
  // clear. The low four bits take the increment and the rest only its carry,
  // so saturation is known from the counter itself and the low carry.
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [3:0] increment, input logic clear);
    logic [4:0]  low;
    logic [27:0] high;
    logic        full;
    low  = {1'b0, value[3:0]} + {1'b0, increment};
    high = value[31:4] + 28'(low[4]);
    full = (&value[31:4]) & low[4];
    if (clear) begin
      return {28'd0, increment};
    end
    if (full) begin
      return '1;
    end
    return {high, low[3:0]};
  endfunction

  logic [31:0] ingest_count;
  logic [31:0] corrected_count [4];
  logic [31:0] failed_count [4];
  logic [3:0]  corrected_step [4];
  logic [3:0]  failed_step [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      corrected_step[c] = (bch_event && bch_channel == 2'(c)) ? bch_corrected : 4'd0;
      failed_step[c]    = (bch_event && bch_channel == 2'(c)) ? bch_failed : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_count <= '0;
    end else begin
      ingest_count <= count_up(ingest_count, {2'd0, ingest_errors}, write_ingest);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        corrected_count[c] <= '0;
        failed_count[c]    <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        corrected_count[c] <= count_up(corrected_count[c], corrected_step[c], write_corrected[c]);
        failed_count[c]    <= count_up(failed_count[c], failed_step[c], write_failed[c]);
      end
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    register_value = '0;
    case (sample_word)
      6'h00: register_value = ID_VALUE;
      6'h01: register_value = {28'd0, channel_enable};
      6'h02: register_value = {20'd0, min_iter, 4'd0, max_iter};
      6'h03: register_value = {27'd0, decoder_busy, held_count};
      6'h04: register_value = ingest_count;
      6'h08: register_value = corrected_count[0];
      6'h09: register_value = corrected_count[1];
      6'h0A: register_value = corrected_count[2];
      6'h0B: register_value = corrected_count[3];
      6'h0C: register_value = failed_count[0];
      6'h0D: register_value = failed_count[1];
      6'h0E: register_value = failed_count[2];
      6'h0F: register_value = failed_count[3];
      default: register_value = '0;
    endcase
  end

endmodule
