// ---------------------------------------------------------------------------
// registers_tb.sv : register port, crossing, registers and counters bench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module registers_tb;

  int errors;

  // ==========================================================================
  // Clocks and resets, as in the top
  // ==========================================================================

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic rst_core;
  logic rst_reg;
  logic rst_crossing;

  initial begin
    clk_core = 1'b0;
    forever #0.4545 clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #1.3;
    forever #5 clk_reg = ~clk_reg;
  end

  reset_sync u_core_reset (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .scan_mode  (1'b0),
    .reset_out  (rst_core)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .reset_n_in (rst_reg_n),
    .scan_mode  (1'b0),
    .reset_out  (rst_reg)
  );

  reset_sync u_crossing_reset (
    .clk        (clk_core),
    .reset_n_in (rst_reg_n),
    .scan_mode  (1'b0),
    .reset_out  (rst_crossing)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_write_data;
  logic        port_acknowledge;
  logic [31:0] port_read_data;
  logic [3:0]  channel_enable;
  logic [3:0]  max_iter;
  logic [3:0]  min_iter;
  logic [3:0]  held_count;
  logic        decoder_busy;
  logic [1:0]  ingest_errors;
  logic        bch_event;
  logic [1:0]  bch_channel;
  logic [3:0]  bch_corrected;
  logic [3:0]  bch_failed;

  reg_port u_reg_port (
    .clk         (clk_reg),
    .rst         (rst_reg),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (port_request),
    .write       (port_write),
    .address     (port_address),
    .write_data  (port_write_data),
    .acknowledge (port_acknowledge),
    .read_data   (port_read_data)
  );

  reg_file u_reg_file (
    .clk            (clk_core),
    .rst            (rst_core),
    .rst_crossing   (rst_crossing),
    .request        (port_request),
    .write          (port_write),
    .address        (port_address),
    .write_data     (port_write_data),
    .acknowledge    (port_acknowledge),
    .read_data      (port_read_data),
    .channel_enable (channel_enable),
    .max_iter       (max_iter),
    .min_iter       (min_iter),
    .held_count  (held_count),
    .decoder_busy   (decoder_busy),
    .ingest_errors  (ingest_errors),
    .bch_event      (bch_event),
    .bch_channel    (bch_channel),
    .bch_corrected  (bch_corrected),
    .bch_failed     (bch_failed)
  );

  // ==========================================================================
  // Requester
  // ==========================================================================

  int last_latency;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int cycles;
    @(posedge clk_reg);
    #1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    cycles    = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      #1;
      cycles++;
      if (cycles > 2000) begin
        $display("ERROR access to %h never acknowledged", address);
        errors++;
        break;
      end
    end
    last_latency = cycles;
    value = reg_rdata;
    if (write && reg_rdata !== 32'd0) begin
      $display("ERROR reg_rdata %h during a write acknowledge", reg_rdata);
      errors++;
    end
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    cycles    = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      #1;
      cycles++;
    end
    if (reg_rdata !== 32'd0) begin
      $display("ERROR reg_rdata %h with reg_ack low", reg_rdata);
      errors++;
    end
    if (cycles > 8) begin
      $display("ERROR reg_ack fell %0d cycles after reg_req", cycles);
      errors++;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      $display("ERROR %s: read %h from %h, expected %h", what, value, address, expected);
      errors++;
    end
    if (last_latency > 8) begin
      $display("ERROR %s: reg_ack rose %0d cycles after reg_req", what, last_latency);
      errors++;
    end
  endtask

  // ==========================================================================
  // Event sources
  // ==========================================================================

  // Events are placed in the cycle in which a counter write is performed
  bit         collide;
  logic [1:0] collide_channel;
  int         pulses;
  logic [1:0] pulse_channel;
  int         pulse_corrected;
  int         pulse_failed;
  int         pulse_ingest;

  always @(negedge clk_core) begin
    ingest_errors <= 2'd0;
    bch_event     <= 1'b0;
    if (collide && u_reg_file.perform && u_reg_file.sample_write) begin
      ingest_errors <= 2'd2;
      bch_event     <= 1'b1;
      bch_channel   <= collide_channel;
      bch_corrected <= 4'd3;
      bch_failed    <= 4'd5;
    end else if (pulses > 0) begin
      pulses        <= pulses - 1;
      ingest_errors <= 2'(pulse_ingest);
      bch_event     <= 1'b1;
      bch_channel   <= pulse_channel;
      bch_corrected <= 4'(pulse_corrected);
      bch_failed    <= 4'(pulse_failed);
    end
  end

  task automatic core_events(input int count, input logic [1:0] channel, input int corrected, input int failed,
                             input int ingest);
    pulse_channel   = channel;
    pulse_corrected = corrected;
    pulse_failed    = failed;
    pulse_ingest    = ingest;
    pulses          = count;
    while (pulses > 0) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] value;

  initial begin
    errors       = 0;
    collide      = 1'b0;
    pulses       = 0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    held_count   = 4'd3;
    decoder_busy = 1'b1;
    bch_channel  = '0;
    bch_corrected = '0;
    bch_failed   = '0;
    rst_core_n   = 1'b0;
    rst_reg_n    = 1'b0;
    #30;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #30;

    // Reset values and the map
    expect_register(8'h00, 32'hD7B0_FEC1, "ID");
    expect_register(8'h04, 32'h0000_000F, "CONTROL reset");
    expect_register(8'h08, 32'h0000_020C, "ITERATION reset");
    expect_register(8'h0C, 32'h0000_0013, "STATUS");
    expect_register(8'h10, 32'h0, "INGEST_ERRORS reset");
    for (int c = 0; c < 4; c++) begin
      expect_register(8'h20 + 8'(4 * c), 32'h0, "CORRECTED reset");
      expect_register(8'h30 + 8'(4 * c), 32'h0, "FAILED reset");
    end
    write_register(8'h04, 32'hFFFF_FFF5);
    expect_register(8'h04, 32'h5, "CONTROL written");
    if (channel_enable !== 4'h5) begin
      $display("ERROR channel_enable %h", channel_enable);
      errors++;
    end
    write_register(8'h0B, 32'hFFFF_FFFF);
    expect_register(8'h09, 32'h0000_0F0F, "ITERATION through byte address");
    write_register(8'h00, 32'h1234_5678);
    write_register(8'h0C, 32'hFFFF_FFFF);
    write_register(8'h44, 32'hFFFF_FFFF);
    expect_register(8'h00, 32'hD7B0_FEC1, "ID after a write");
    expect_register(8'h44, 32'h0, "unmapped");
    expect_register(8'hFC, 32'h0, "unmapped");

    // Counters count, clear on a write and saturate
    core_events(3, 2'd1, 2, 1, 1);
    expect_register(8'h10, 32'd3, "INGEST_ERRORS counted");
    expect_register(8'h24, 32'd6, "CORRECTED[1] counted");
    expect_register(8'h34, 32'd3, "FAILED[1] counted");
    expect_register(8'h20, 32'd0, "CORRECTED[0] untouched");
    write_register(8'h24, 32'h0);
    expect_register(8'h24, 32'd0, "CORRECTED[1] cleared");
    expect_register(8'h34, 32'd3, "FAILED[1] kept");
    u_reg_file.failed_count[3] = 32'hFFFF_FFFC;
    core_events(2, 2'd3, 0, 3, 0);
    expect_register(8'h3C, 32'hFFFF_FFFF, "FAILED[3] saturated");

    // An event in the cycle of a counter write counts after the clear
    collide         = 1'b1;
    collide_channel = 2'd2;
    write_register(8'h38, 32'h0);
    collide = 1'b0;
    expect_register(8'h38, 32'd5, "FAILED[2] cleared with an event");
    collide         = 1'b1;
    collide_channel = 2'd0;
    write_register(8'h10, 32'h0);
    collide = 1'b0;
    expect_register(8'h10, 32'd2, "INGEST_ERRORS cleared with an event");

    // An access that waits over a core reset completes after it
    rst_core_n = 1'b0;
    #5;
    fork
      begin
        write_register(8'h04, 32'h3);
      end
      begin
        #200;
        rst_core_n = 1'b1;
      end
    join
    expect_register(8'h04, 32'h3, "CONTROL written across a core reset");
    expect_register(8'h10, 32'd0, "INGEST_ERRORS after a core reset");
    expect_register(8'h08, 32'h0000_020C, "ITERATION after a core reset");

    // Core reset at every point of a write's crossing. The write is acknowledged
    // and lands before the reset, which replaces it, or after the reset.
    for (int delay = 0; delay < 8; delay++) begin
      fork
        write_register(8'h04, 32'(delay));
        begin
          @(posedge port_request);
          repeat (delay) @(posedge clk_core);
          rst_core_n = 1'b0;
          #20;
          rst_core_n = 1'b1;
        end
      join
      access(1'b0, 8'h04, 32'd0, value);
      if (value !== 32'(delay) && value !== 32'h0000_000F) begin
        $display("ERROR CONTROL %h after a write with a core reset %0d cycles into it", value, delay);
        errors++;
      end
    end

    // Access right after a core reset ends
    rst_core_n = 1'b0;
    #20;
    @(posedge clk_core);
    rst_core_n = 1'b1;
    expect_register(8'h04, 32'h0000_000F, "CONTROL right after a core reset");

    // Register-port reset during an access drops it, and the next access works
    fork
      begin
        @(posedge clk_reg);
        #1;
        reg_we   = 1'b0;
        reg_addr = 8'h00;
        reg_req  = 1'b1;
        repeat (2) @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b0;
        reg_req   = 1'b0;
        repeat (3) @(posedge clk_reg);
        if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
          $display("ERROR port not quiet in a register-port reset");
          errors++;
        end
        #1;
        rst_reg_n = 1'b1;
      end
    join
    expect_register(8'h00, 32'hD7B0_FEC1, "ID right after a register-port reset");
    expect_register(8'h04, 32'h0000_000F, "CONTROL kept over a register-port reset");

    // Register-port reset while acknowledged
    fork
      begin
        @(posedge clk_reg);
        #1;
        reg_we   = 1'b0;
        reg_addr = 8'h00;
        reg_req  = 1'b1;
        while (reg_ack !== 1'b1) begin
          @(posedge clk_reg);
          #1;
        end
        rst_reg_n = 1'b0;
        reg_req   = 1'b0;
        repeat (4) @(posedge clk_reg);
        if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
          $display("ERROR reg_ack or reg_rdata not low in a register-port reset");
          errors++;
        end
        #1;
        rst_reg_n = 1'b1;
      end
    join
    write_register(8'h08, 32'h0000_0305);
    expect_register(8'h08, 32'h0000_0305, "ITERATION after a register-port reset");

    if (errors == 0) begin
      $display("registers_tb: 1 passed, 0 failed");
    end else begin
      $display("registers_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
