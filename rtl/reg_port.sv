// ---------------------------------------------------------------------------
// reg_port.sv : register port handshake in the register clock
// ---------------------------------------------------------------------------

module reg_port (
  input  logic        clk,
  input  logic        rst,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core clock
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACK,
    PORT_RELEASE
  } port_state_t;

  port_state_t state;

  // The access fields of the port registers freeze once a request is seen,
  // so the core samples stable values.
  logic request_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else if (state == PORT_IDLE) begin
      write      <= reg_we;
      address    <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Acknowledge from the core
  logic acknowledge_sync;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .reset (rst),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Four-phase handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= PORT_IDLE;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (request_q) begin
            state   <= PORT_REQUEST;
            request <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (acknowledge_sync) begin
            state     <= PORT_ACK;
            request   <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= read_data;
          end
        end
        PORT_ACK: begin
          if (~request_q) begin
            state     <= PORT_RELEASE;
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
          end
        end
        default: begin
          if (~acknowledge_sync) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

endmodule
