// ---------------------------------------------------------------------------
// dtmb_fec_tb.sv : self-checking top-level testbench of dtmb_fec
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module dtmb_fec_tb;

  // ---------------------------------------------------------------------------
  // Sizes, timing and register map
  // ---------------------------------------------------------------------------
  localparam int  BEAT_DEPTH         = 2048;
  localparam int  STREAM_DEPTH       = 2048;
  localparam int  META_WORDS         = 32;
  localparam int  PACKET_LIMIT       = 256;
  localparam int  BEATS_PER_CODEWORD = 59;
  localparam int  HD_SLOTS           = 10;
  localparam int  READY_RISE_CYCLES  = 4;
  localparam int  PREFIX_CODEWORDS   = 3;
  localparam int  WORKLOAD_CODEWORDS = 5;

  localparam real FAB_PERIOD_NS      = 1.25;
  localparam real REG_PERIOD_NS      = 10.0;
  localparam real FAB_PHASE_NS       = 0.2;
  localparam real REG_PHASE_NS       = 3.3;
  localparam real REG_DRIVE_NS       = 1.0;

  localparam int  REG_TIMEOUT        = 200;
  localparam int  PROGRESS_LIMIT     = 60000;
  localparam int  CODEWORD_LIMIT     = 50000;
  localparam int  DRAIN_CYCLES       = 200;
  localparam int  REPORTS            = 10;

  localparam logic [7:0]  ADDR_ID            = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL       = 8'h04;
  localparam logic [7:0]  ADDR_ITERATION     = 8'h08;
  localparam logic [7:0]  ADDR_STATUS        = 8'h0C;
  localparam logic [7:0]  ADDR_INGEST_ERRORS = 8'h10;
  localparam logic [7:0]  ADDR_CORRECTED     = 8'h20;
  localparam logic [7:0]  ADDR_FAILED        = 8'h30;

  localparam logic [31:0] ID_VALUE           = 32'hD7B0_FEC1;
  localparam logic [31:0] CONTROL_RESET      = 32'h0000_000F;
  localparam logic [31:0] ITERATION_RESET    = 32'h0000_020C;
  localparam logic [31:0] CONTROL_MASK       = 32'h0000_000F;
  localparam logic [31:0] ITERATION_MASK     = 32'h0000_0F0F;

  // Meta words of a case
  localparam int  META_BEATS         = 0;
  localparam int  META_STREAM_BEATS  = 1;
  localparam int  META_MAX_ITER      = 2;
  localparam int  META_MIN_ITER      = 3;
  localparam int  META_ENABLES       = 4;
  localparam int  META_RESET_AFTER   = 5;
  localparam int  META_PACKETS       = 6;
  localparam int  META_CODEWORDS     = 7;
  localparam int  META_CORRECTED     = 8;
  localparam int  META_FAILED        = 12;
  localparam int  META_INGEST_ERRORS = 16;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HELD_LOW
  } ready_mode_t;

  typedef enum int {
    COMPARE_OFF,
    COMPARE_STREAM,
    COMPARE_SHAPE
  } compare_mode_t;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_fab;
  logic         clk_reg;
  logic         rst_reg_n;

  logic         llr_valid;
  logic         llr_ready;
  logic [634:0] llr_data;
  logic [1:0]   llr_channel;
  logic [1:0]   llr_rate;
  logic [2:0]   llr_qam;
  logic         llr_frame_start;

  logic         ts_tvalid;
  logic         ts_tready;
  logic [127:0] ts_tdata;
  logic [15:0]  ts_tkeep;
  logic         ts_tlast;
  logic [1:0]   ts_tid;
  logic         ts_tuser;

  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [287:0] pass_in;
  logic [287:0] pass_out;

  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dtmb_fec dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_fab         (clk_fab),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_channel     (llr_channel),
    .llr_rate        (llr_rate),
    .llr_qam         (llr_qam),
    .llr_frame_start (llr_frame_start),
    .ts_tvalid       (ts_tvalid),
    .ts_tready       (ts_tready),
    .ts_tdata        (ts_tdata),
    .ts_tkeep        (ts_tkeep),
    .ts_tlast        (ts_tlast),
    .ts_tid          (ts_tid),
    .ts_tuser        (ts_tuser),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .pass_in         (pass_in),
    .pass_out        (pass_out),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Port rule checkers
  // ---------------------------------------------------------------------------
  int pass_errors;
  int ingest_errors;
  int stream_errors;
  int register_errors;

  pass_through_check u_pass_check (
    .clk_fab  (clk_fab),
    .pass_in  (pass_in),
    .pass_out (pass_out),
    .errors   (pass_errors)
  );

  ingest_rule_check u_ingest_check (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_channel     (llr_channel),
    .llr_frame_start (llr_frame_start),
    .errors          (ingest_errors)
  );

  stream_rule_check u_stream_check (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ts_tvalid  (ts_tvalid),
    .ts_tready  (ts_tready),
    .ts_tdata   (ts_tdata),
    .ts_tkeep   (ts_tkeep),
    .ts_tlast   (ts_tlast),
    .ts_tid     (ts_tid),
    .ts_tuser   (ts_tuser),
    .errors     (stream_errors)
  );

  register_rule_check u_register_check (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .errors     (register_errors)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [647:0] case_beats  [BEAT_DEPTH];
  logic [147:0] case_stream [STREAM_DEPTH];
  logic [31:0]  case_meta   [META_WORDS];
  int           packet_start [PACKET_LIMIT];
  string        case_name;
  int           beat_count;
  int           stream_count;
  int           packet_count;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string         test_name;
  longint        seed;
  real           core_period_ns;
  longint        core_cycle;
  longint        watchdog_cycles;
  longint        progress_cycle;
  int            bench_errors;
  logic [63:0]   feed_random;
  logic [63:0]   ready_random;
  logic [63:0]   bench_random;

  // Feeder
  int            feed_next;
  int            feed_end;
  int            feed_gap_percent;
  int            beats_taken;
  int            take_target;
  int            expect_target;
  longint        last_take_cycle;

  // Receiver
  logic          power_up_done;
  ready_mode_t   ready_mode;
  int            stall_percent;
  compare_mode_t compare_mode;
  int            expect_index;
  int            beats_received;
  int            beats_ignored;
  int            packets_received;
  int            packets_started;
  int            packet_beat;
  longint        packet_first_cycle [PACKET_LIMIT];
  longint        packet_end_cycle   [PACKET_LIMIT];
  int            shape_beats;
  logic [15:0]   shape_last_keep;
  logic [1:0]    shape_channel;
  int            mismatches;

  function automatic logic [63:0] next_state(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    real high_ns;
    real low_ns;

    clk_core       = 1'b0;
    core_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = core_period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_PHASE_NS);
    forever begin
      #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  task automatic report(input string text);
    if (bench_errors < REPORTS) begin
      $display("ERROR %t %s", $realtime, text);
    end
    bench_errors = bench_errors + 1;
  endtask

  task automatic fail(input string text);
    $display("ERROR %t %s", $realtime, text);
    print_summary();
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int total_errors();
    return bench_errors + mismatches + pass_errors + ingest_errors + stream_errors + register_errors;
  endfunction

  task automatic print_summary();
    $display("SUMMARY test %s case %s: beats taken %0d, stream beats received %0d, compared %0d, ignored %0d, packets %0d",
             test_name, case_name, beats_taken, beats_received, expect_index, beats_ignored, packets_received);
    $display("SUMMARY errors: bench %0d, stream data %0d, pass-through %0d, LLR port %0d, stream port %0d, register port %0d",
             bench_errors, mismatches, pass_errors, ingest_errors, stream_errors, register_errors);
  endtask

  // Watchdogs
  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d clk_core cycles", core_cycle));
    end
    if (core_cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no beat taken or sent for %0d clk_core cycles", PROGRESS_LIMIT));
    end
  end

  // ---------------------------------------------------------------------------
  // LLR feeder
  // ---------------------------------------------------------------------------
  always @(posedge clk_core) begin
    int          next;
    logic [63:0] state;

    next = feed_next;
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      next = next + 1;
      beats_taken     <= beats_taken + 1;
      last_take_cycle <= core_cycle;
      progress_cycle  <= core_cycle;
    end
    feed_next <= next;

    state = next_state(feed_random);
    feed_random <= state;
    if (rst_core_n === 1'b1 && next < feed_end && next < BEAT_DEPTH && int'(state[38:32] % 100) >= feed_gap_percent) begin
      llr_valid       <= 1'b1;
      llr_data        <= case_beats[next][634:0];
      llr_channel     <= case_beats[next][636:635];
      llr_rate        <= case_beats[next][638:637];
      llr_qam         <= case_beats[next][641:639];
      llr_frame_start <= case_beats[next][642];
    end else begin
      // The sideband of an idle cycle is noise, which the ingest must ignore
      llr_valid       <= 1'b0;
      llr_channel     <= state[1:0];
      llr_rate        <= state[3:2];
      llr_qam         <= state[6:4];
      llr_frame_start <= state[7];
    end
  end

  // ---------------------------------------------------------------------------
  // Stream receiver
  // ---------------------------------------------------------------------------
  task automatic compare_beat();
    logic [147:0] expected;
    logic [127:0] mask;
    int           packet;

    if (expect_index >= stream_count) begin
      report_mismatch($sformatf("stream beat %0d beyond the %0d expected: tdata %h tkeep %h tlast %b tid %0d tuser %b",
                                expect_index, stream_count, ts_tdata, ts_tkeep, ts_tlast, ts_tid, ts_tuser));
      return;
    end

    expected = case_stream[expect_index];
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      mask[8*byte_index +: 8] = {8{expected[128 + byte_index]}};
    end
    packet = 0;
    while (packet + 1 < packet_count && packet_start[packet + 1] <= expect_index) begin
      packet = packet + 1;
    end

    if (ts_tkeep !== expected[143:128]) begin
      report_field(packet, "tkeep", 128'(expected[143:128]), 128'(ts_tkeep));
    end
    if ((ts_tdata & mask) !== (expected[127:0] & mask)) begin
      report_field(packet, "tdata", expected[127:0], ts_tdata);
    end
    if ((ts_tdata & ~mask) !== '0) begin
      report_field(packet, "tdata outside tkeep", '0, ts_tdata & ~mask);
    end
    if (ts_tid !== expected[145:144]) begin
      report_field(packet, "tid", 128'(expected[145:144]), 128'(ts_tid));
    end
    if (ts_tlast !== expected[146]) begin
      report_field(packet, "tlast", 128'(expected[146]), 128'(ts_tlast));
    end
    if (ts_tuser !== expected[147]) begin
      report_field(packet, "tuser", 128'(expected[147]), 128'(ts_tuser));
    end
  endtask

  task automatic report_field(input int packet, input string field, input logic [127:0] expected,
                              input logic [127:0] actual);
    report_mismatch($sformatf("stream beat %0d (packet %0d, beat %0d) %s: expected %h, actual %h",
                              expect_index, packet, expect_index - packet_start[packet], field, expected, actual));
  endtask

  task automatic report_mismatch(input string text);
    if (mismatches < REPORTS) begin
      $display("MISMATCH %t %s", $realtime, text);
    end
    mismatches = mismatches + 1;
  endtask

  // Packets that the case does not give are checked for their form only
  task automatic check_shape();
    logic last_expected;

    last_expected = (packet_beat == shape_beats - 1);
    if (ts_tlast !== last_expected || ts_tid !== shape_channel
        || ts_tkeep !== (last_expected ? shape_last_keep : 16'hFFFF)) begin
      report_mismatch($sformatf("packet %0d beat %0d of %0d: tkeep %h tlast %b tid %0d, expected channel %0d",
                                packets_received, packet_beat, shape_beats, ts_tkeep, ts_tlast, ts_tid, shape_channel));
    end
  endtask

  always @(posedge clk_core) begin
    logic [63:0] state;

    // A core reset ends the packet in progress
    if (rst_core_n !== 1'b1) begin
      packet_beat = 0;
    end

    // Beats before the power-up reset is released come from the start state, so none of them counts
    if (power_up_done && ts_tvalid === 1'b1 && ts_tready === 1'b1) begin
      progress_cycle <= core_cycle;
      beats_received = beats_received + 1;
      if (packet_beat == 0) begin
        if (packets_received < PACKET_LIMIT) begin
          packet_first_cycle[packets_received] = core_cycle;
        end
        packets_started = packets_started + 1;
      end
      case (compare_mode)
        COMPARE_STREAM: begin
          compare_beat();
          expect_index = expect_index + 1;
        end
        COMPARE_SHAPE: begin
          check_shape();
          beats_ignored = beats_ignored + 1;
        end
        default: begin
          beats_ignored = beats_ignored + 1;
        end
      endcase
      if (ts_tlast === 1'b1) begin
        if (packets_received < PACKET_LIMIT) begin
          packet_end_cycle[packets_received] = core_cycle;
        end
        packets_received = packets_received + 1;
        packet_beat      = 0;
      end else begin
        packet_beat = packet_beat + 1;
      end
    end

    state = next_state(ready_random);
    ready_random <= state;
    case (ready_mode)
      READY_ALWAYS:   ts_tready <= 1'b1;
      READY_HELD_LOW: ts_tready <= 1'b0;
      default:        ts_tready <= (int'(state[40:34] % 100) >= stall_percent);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waited;

    start_request(write, address, write_data);

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack did not rise within %0d clk_reg cycles (reg_we %b, address %h)",
                       REG_TIMEOUT, write, address));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    // Values outside a request are noise, which the port must ignore
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    bench_random = next_state(bench_random);
    reg_req   = 1'b0;
    reg_we    = bench_random[0];
    reg_addr  = bench_random[15:8];
    reg_wdata = bench_random[63:32];

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack did not fall within %0d clk_reg cycles", REG_TIMEOUT));
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      report($sformatf("register %h (%s): read %h, expected %h", address, what, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Steps shared by the runs
  // ---------------------------------------------------------------------------
  task automatic load_case(input string name);
    string folder;
    int    lasts;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (case_meta[index]) begin
      case_meta[index] = 32'hDEAD_BEEF;
    end
    foreach (case_beats[index]) begin
      case_beats[index] = '1;
    end
    foreach (case_stream[index]) begin
      case_stream[index] = '1;
    end
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "stream.hex"}, case_stream);

    if (case_meta[META_WORDS - 1] !== 32'h0) begin
      fail($sformatf("case %s: meta.hex missing or short", name));
    end
    beat_count   = case_meta[META_BEATS];
    stream_count = case_meta[META_STREAM_BEATS];
    if (beat_count == 0 || beat_count > BEAT_DEPTH || case_beats[beat_count - 1][647:643] !== 5'b0) begin
      fail($sformatf("case %s: beats.hex missing or shorter than %0d beats", name, beat_count));
    end
    if (stream_count == 0 || stream_count > STREAM_DEPTH || case_stream[stream_count - 1] === '1) begin
      fail($sformatf("case %s: stream.hex missing or shorter than %0d beats", name, stream_count));
    end

    // Packet boundaries of the expected stream
    lasts = 0;
    packet_start[0] = 0;
    for (int index = 0; index < stream_count; index++) begin
      if (case_stream[index][146]) begin
        lasts = lasts + 1;
        if (lasts < PACKET_LIMIT) begin
          packet_start[lasts] = index + 1;
        end
      end
    end
    packet_count = lasts;
    if (packet_count != int'(case_meta[META_PACKETS]) || !case_stream[stream_count - 1][146]) begin
      fail($sformatf("case %s: stream.hex holds %0d packets, meta word 6 says %0d", name, packet_count,
                     case_meta[META_PACKETS]));
    end
    $display("CASE %s: %0d beats, %0d codewords, %0d stream beats in %0d packets", name, beat_count,
             case_meta[META_CODEWORDS], stream_count, packet_count);
  endtask

  // Both resets fall at time 0, since a two-state simulator starts them at 0 and would show no edge
  task automatic power_up();
    #0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n    = 1'b1;
    power_up_done = 1'b1;
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1'b1;

    // First access in the first clk_reg cycle after the reset
    reg_expect(ADDR_ID, ID_VALUE, "ID just after power-up");
  endtask

  function automatic logic [31:0] case_iteration();
    return ((case_meta[META_MIN_ITER] & 32'hF) << 8) | (case_meta[META_MAX_ITER] & 32'hF);
  endfunction

  task automatic set_case_registers();
    reg_write(ADDR_CONTROL, case_meta[META_ENABLES]);
    reg_write(ADDR_ITERATION, case_iteration());
    reg_expect(ADDR_CONTROL, case_meta[META_ENABLES] & CONTROL_MASK, "CONTROL of the case");
    reg_expect(ADDR_ITERATION, case_iteration(), "ITERATION of the case");
  endtask

  task automatic start_feed(input int first, input int last, input int gap_percent);
    @(negedge clk_core);
    feed_gap_percent = gap_percent;
    feed_next        = first;
    feed_end         = last;
  endtask

  task automatic wait_taken(input int count);
    while (beats_taken < count) begin
      @(negedge clk_core);
    end
  endtask

  // A codeword loaded by mistake holds a slot until its packet is out, so STATUS 0 ends the run
  task automatic wait_stream_done();
    logic [31:0] status;

    while (expect_index < expect_target || beats_taken < take_target) begin
      @(negedge clk_core);
    end
    reg_read(ADDR_STATUS, status);
    while (status != 32'h0) begin
      if (core_cycle - progress_cycle > CODEWORD_LIMIT) begin
        fail($sformatf("STATUS %h with every expected beat sent", status));
      end
      reg_read(ADDR_STATUS, status);
    end
    repeat (DRAIN_CYCLES) @(negedge clk_core);
  endtask

  task automatic check_counters();
    reg_expect(ADDR_INGEST_ERRORS, case_meta[META_INGEST_ERRORS], "INGEST_ERRORS");
    for (int channel = 0; channel < 4; channel++) begin
      reg_expect(ADDR_CORRECTED + 8'(4 * channel), case_meta[META_CORRECTED + channel],
                 $sformatf("CORRECTED[%0d]", channel));
      reg_expect(ADDR_FAILED + 8'(4 * channel), case_meta[META_FAILED + channel],
                 $sformatf("FAILED[%0d]", channel));
    end
    reg_expect(ADDR_STATUS, 32'h0, "STATUS with every packet sent");
  endtask

  task automatic check_stream_totals();
    if (expect_index != expect_target) begin
      report($sformatf("%0d stream beats compared, the case expects %0d", expect_index, expect_target));
    end
  endtask

  // Reset input edges fall at a random phase of their clock, at least 5 % of a period from its rising edge
  task automatic core_reset_edge(input logic level);
    @(posedge clk_core);
    bench_random = next_state(bench_random);
    #(core_period_ns * (0.05 + 0.9 * real'(bench_random[15:0]) / 65536.0));
    rst_core_n = level;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_edge(1'b0);
    repeat (cycles - 1) @(negedge clk_core);
    core_reset_edge(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Case run with random gaps and stalls
  task automatic run_plain(input int gap_percent, input int stalls);
    power_up();
    set_case_registers();
    stall_percent = stalls;
    ready_mode    = READY_RANDOM;
    compare_mode  = COMPARE_STREAM;
    take_target   = beat_count;
    expect_target = stream_count;
    start_feed(0, beat_count, gap_percent);
    wait_stream_done();
    check_stream_totals();
    check_counters();
  endtask

  // Counters of a channel with one packet are final when its first beat is sent
  task automatic run_bch();
    int packets_of_channel [4];
    int channel;

    packets_of_channel = '{0, 0, 0, 0};
    for (int packet = 0; packet < packet_count; packet++) begin
      channel = case_stream[packet_start[packet]][145:144];
      packets_of_channel[channel] = packets_of_channel[channel] + 1;
    end

    power_up();
    set_case_registers();
    stall_percent = 25;
    ready_mode    = READY_RANDOM;
    compare_mode  = COMPARE_STREAM;
    take_target   = beat_count;
    expect_target = stream_count;
    start_feed(0, beat_count, 15);
    for (int packet = 0; packet < packet_count; packet++) begin
      while (packets_started <= packet) begin
        @(negedge clk_core);
      end
      channel = case_stream[packet_start[packet]][145:144];
      if (packets_of_channel[channel] == 1) begin
        reg_expect(ADDR_CORRECTED + 8'(4 * channel), case_meta[META_CORRECTED + channel],
                   $sformatf("CORRECTED[%0d] when its packet starts", channel));
        reg_expect(ADDR_FAILED + 8'(4 * channel), case_meta[META_FAILED + channel],
                   $sformatf("FAILED[%0d] when its packet starts", channel));
      end
    end
    wait_stream_done();
    check_stream_totals();
    check_counters();
  endtask

  // Four 64QAM channels at the iteration cap
  task automatic run_workload();
    longint span;
    int     intervals;

    use_failed_prefix(WORKLOAD_CODEWORDS);
    run_plain(0, 10);
    intervals = packets_received - 1;
    if (intervals < WORKLOAD_CODEWORDS - 1) begin
      report($sformatf("workload: %0d packets, too few for a steady-state figure", packets_received));
    end else begin
      span = packet_end_cycle[packets_received - 1] - packet_end_cycle[0];
      $display("FIGURE cycles_per_codeword %0d", (span + intervals / 2) / intervals);
    end
  endtask

  // The run takes the first codewords of a case whose BCH codewords all fail. Every beat of such a case
  // has ts_tuser set, so FAILED[c] counts nb for each packet of channel c, which the case's own counters confirm.
  task automatic use_failed_prefix(input int codewords);
    int whole [4];
    int prefix [4];
    int nb;
    int channel;
    int last_beat;

    if (beat_count != int'(case_meta[META_CODEWORDS]) * BEATS_PER_CODEWORD || packet_count != int'(case_meta[META_CODEWORDS])
        || packet_count < codewords) begin
      fail($sformatf("case %s: %0d whole codewords, each giving a packet, are needed", case_name, codewords));
    end
    whole  = '{0, 0, 0, 0};
    prefix = '{0, 0, 0, 0};
    for (int packet = 0; packet < packet_count; packet++) begin
      last_beat = packet_start[packet + 1] - 1;
      nb        = (16 * (last_beat - packet_start[packet]) + $countones(case_stream[last_beat][143:128])) / 94;
      channel   = case_stream[packet_start[packet]][145:144];
      for (int beat = packet_start[packet]; beat <= last_beat; beat++) begin
        if (!case_stream[beat][147]) begin
          fail($sformatf("case %s: stream beat %0d has ts_tuser low", case_name, beat));
        end
      end
      whole[channel] = whole[channel] + nb;
      if (packet < codewords) begin
        prefix[channel] = prefix[channel] + nb;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (case_meta[META_CORRECTED + index] != 0 || case_meta[META_FAILED + index] != 32'(whole[index])) begin
        fail($sformatf("case %s: counters of channel %0d are not those of a case whose BCH codewords all fail",
                       case_name, index));
      end
      case_meta[META_FAILED + index] = 32'(prefix[index]);
    end
    beat_count   = codewords * BEATS_PER_CODEWORD;
    stream_count = packet_start[codewords];
    packet_count = codewords;
  endtask

  // Core reset in mid-codeword, stream continues from the next beat
  task automatic run_core_reset();
    int reset_after;

    reset_after = case_meta[META_RESET_AFTER];
    if (case_meta[META_ENABLES] != CONTROL_RESET || case_iteration() != ITERATION_RESET) begin
      fail("core_reset: the case must keep the reset values of CONTROL and ITERATION");
    end
    if (reset_after == 32'hFFFF_FFFF || reset_after >= beat_count) begin
      fail("core_reset: meta word 5 gives no reset point");
    end

    power_up();

    // MAX_ITER 15 acts as 12, so only the read-back tells it from the reset value
    reg_write(ADDR_ITERATION, ITERATION_RESET | 32'hF);
    reg_expect(ADDR_ITERATION, ITERATION_RESET | 32'hF, "ITERATION before the core reset");

    stall_percent = 25;
    ready_mode    = READY_RANDOM;
    compare_mode  = COMPARE_OFF;
    take_target   = beat_count;
    expect_target = stream_count;
    start_feed(0, reset_after, 15);
    wait_taken(reset_after);

    // The held beat stays offered during the reset
    core_reset_edge(1'b0);
    feed_end = beat_count;
    repeat (5) @(negedge clk_core);
    if (beats_taken != reset_after) begin
      report($sformatf("core_reset: %0d beats taken before the reset, %0d intended", beats_taken, reset_after));
    end
    core_reset_edge(1'b1);
    compare_mode = COMPARE_STREAM;
    expect_index = 0;

    // First access in the first clk_reg cycle after the reset
    reg_expect(ADDR_ITERATION, ITERATION_RESET, "ITERATION just after the core reset");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the core reset");
    reg_expect(ADDR_INGEST_ERRORS, 32'h0, "INGEST_ERRORS after the core reset");

    wait_stream_done();
    check_stream_totals();
    check_counters();
    shift_mode_reset();
  endtask

  // In scan_mode the synchronized core reset follows rst_core_n directly, so llr_ready falls on the first
  // rising edge. scan_mode drops again once the synchronizer holds the reset, so the release takes the
  // usual path. scan_en stays low, as in a capture cycle, because in the netlist it turns every flip-flop
  // into a shift stage and llr_ready would then show the chain instead of the reset.
  task automatic shift_mode_reset();
    @(negedge clk_core);
    if (llr_ready !== 1'b1) begin
      report("shift mode: llr_ready low with the block idle before the test");
    end
    scan_mode = 1'b1;
    core_reset_edge(1'b0);
    @(posedge clk_core);
    @(negedge clk_core);
    if (llr_ready !== 1'b0) begin
      report("shift mode: llr_ready still high after the first rising clk_core edge of a core reset");
    end
    repeat (2) @(negedge clk_core);
    scan_mode = 1'b0;
    repeat (2) @(negedge clk_core);
    core_reset_edge(1'b1);
    repeat (8) @(negedge clk_core);
    if (llr_ready !== 1'b1) begin
      report("shift mode: llr_ready low eight cycles after the core reset");
    end
  endtask

  // Core reset while ts_tready is held low in mid-packet, then the first codewords again
  task automatic run_stream_reset();
    int first_packet_beats;

    // The replay takes the first codewords of a case whose counters stay at 0
    for (int word = META_CORRECTED; word <= META_INGEST_ERRORS; word++) begin
      if (case_meta[word] != 0) begin
        fail("stream_reset: the case must leave every counter at 0");
      end
    end

    power_up();
    set_case_registers();
    stall_percent = 25;
    ready_mode    = READY_RANDOM;
    compare_mode  = COMPARE_STREAM;
    start_feed(0, beat_count, 15);

    first_packet_beats = packet_start[1];
    while (expect_index < first_packet_beats / 2) begin
      @(negedge clk_core);
    end
    ready_mode = READY_HELD_LOW;
    repeat (40) @(negedge clk_core);
    if (ts_tvalid !== 1'b1) begin
      report("stream_reset: no beat offered while ts_tready is held low in mid-packet");
    end
    if (expect_index == 0 || expect_index >= first_packet_beats) begin
      report($sformatf("stream_reset: %0d beats taken, not in the middle of packet 0", expect_index));
    end

    core_reset_edge(1'b0);
    compare_mode = COMPARE_OFF;
    feed_end     = 0;
    repeat (5) @(negedge clk_core);
    if (ts_tvalid !== 1'b0) begin
      report("stream_reset: ts_tvalid still high in the core reset");
    end
    core_reset_edge(1'b1);

    // Registers are back at reset values, so the case's values go in before the replay
    ready_mode = READY_RANDOM;
    reg_expect(ADDR_ITERATION, ITERATION_RESET, "ITERATION just after the core reset");
    set_case_registers();
    @(negedge clk_core);
    expect_index = 0;
    compare_mode = COMPARE_STREAM;
    take_target   = beats_taken + PREFIX_CODEWORDS * BEATS_PER_CODEWORD;
    expect_target = packet_start[PREFIX_CODEWORDS];
    start_feed(0, PREFIX_CODEWORDS * BEATS_PER_CODEWORD, 15);
    wait_stream_done();
    check_stream_totals();
    check_counters();
  endtask

  // Register-port resets in mid-traffic, then register accesses across core resets
  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] iteration;
    int          taken_reads;

    // The first codewords of a case whose counters stay at 0 carry the traffic
    for (int word = META_CORRECTED; word <= META_INGEST_ERRORS; word++) begin
      if (case_meta[word] != 0) begin
        fail("reg_reset: the case must leave every counter at 0");
      end
    end

    power_up();
    set_case_registers();
    iteration     = case_iteration();
    stall_percent = 25;
    ready_mode    = READY_RANDOM;
    compare_mode  = COMPARE_STREAM;
    take_target   = PREFIX_CODEWORDS * BEATS_PER_CODEWORD;
    expect_target = packet_start[PREFIX_CODEWORDS];
    start_feed(0, take_target, 15);
    wait_taken(100);

    // Port reset before the acknowledge of a read
    start_request(1'b0, ADDR_ID, 32'h0);
    repeat (2) @(negedge clk_reg);
    port_reset(3);
    reg_expect(ADDR_ITERATION, iteration, "ITERATION just after a port reset that dropped a read");

    // Port reset while reg_ack is high
    start_request(1'b0, ADDR_ID, 32'h0);
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
    end
    port_reset(3);
    reg_expect(ADDR_CONTROL, case_meta[META_ENABLES] & CONTROL_MASK,
               "CONTROL just after a port reset during an acknowledge");

    // Port reset on a write in flight; MAX_ITER 14 acts as 12 like the case's value
    start_request(1'b1, ADDR_ITERATION, (iteration & 32'hF00) | 32'hE);
    @(negedge clk_reg);
    port_reset(2);
    reg_read(ADDR_ITERATION, value);
    if (value !== iteration && value !== ((iteration & 32'hF00) | 32'hE)) begin
      report($sformatf("ITERATION %h after a dropped write, neither the old value %h nor the written one", value,
                       iteration));
    end
    if (value !== iteration) begin
      reg_write(ADDR_ITERATION, iteration);
    end

    wait_stream_done();
    check_stream_totals();
    check_counters();

    // Write during a core reset lands after it, on the reset values
    reg_write(ADDR_ITERATION, 32'h0000_0305);
    @(negedge clk_reg);
    core_reset_edge(1'b0);
    fork
      begin
        repeat (3) begin
          @(negedge clk_reg);
          if (reg_ack !== 1'b0) begin
            report("reg_ack of a write rose while rst_core_n was low");
          end
        end
        core_reset_edge(1'b1);
      end
      begin
        reg_access(1'b1, ADDR_CONTROL, 32'h0000_0006, value);
      end
    join
    reg_expect(ADDR_CONTROL, 32'h0000_0006, "CONTROL written during a core reset");
    reg_expect(ADDR_ITERATION, ITERATION_RESET, "ITERATION after a core reset");

    // Reads across a core reset return the value before or after it
    taken_reads = 0;
    for (int delay = 0; delay < 12; delay++) begin
      reg_write(ADDR_CONTROL, 32'h0000_0009);
      fork
        begin
          reg_read(ADDR_CONTROL, value);
        end
        begin
          @(posedge clk_reg);
          #(0.5 + 3.0 * delay);
          core_reset_pulse(6);
        end
      join
      if (value === 32'h0000_0009) begin
        taken_reads = taken_reads + 1;
      end else if (value !== CONTROL_RESET) begin
        report($sformatf("CONTROL read across a core reset returned %h", value));
      end
    end
    $display("NOTE reads across a core reset: %0d of 12 returned the value before the reset", taken_reads);
    // The sweep must place the reset both after and before the read is performed
    if (taken_reads == 0 || taken_reads == 12) begin
      report($sformatf("reg_reset: %0d of 12 reads across a core reset were performed before it, so one order went unseen",
                       taken_reads));
    end
    reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
  endtask

  // The requester drives just after the clk_reg edge, since a task's assignment at the edge itself
  // can reach the port registers in that edge in Verilator
  task automatic start_request(input logic write, input logic [7:0] address, input logic [31:0] write_data);
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write_data;
  endtask

  // The requester is reset with the port
  task automatic port_reset(input int cycles);
    port_reset_edge(1'b0);
    repeat (cycles - 1) @(negedge clk_reg);
    port_reset_edge(1'b1);
  endtask

  task automatic port_reset_edge(input logic level);
    @(posedge clk_reg);
    bench_random = next_state(bench_random);
    #(REG_PERIOD_NS * (0.05 + 0.9 * real'(bench_random[15:0]) / 65536.0));
    rst_reg_n = level;
    if (!level) begin
      reg_req = 1'b0;
    end
  endtask

  // Ten rate-0.8 codewords fill the hard-decision buffer
  task automatic run_backpressure();
    logic [31:0] status;
    int          full_beats;
    int          ready_seen;
    longint      release_cycle;
    longint      rise_cycle;

    full_beats = HD_SLOTS * BEATS_PER_CODEWORD;
    if (beat_count <= full_beats) begin
      fail("backpressure: the case holds no codeword beyond the buffer");
    end

    power_up();
    set_case_registers();
    ready_mode   = READY_HELD_LOW;
    compare_mode = COMPARE_STREAM;
    take_target   = beat_count;
    expect_target = stream_count;
    start_feed(0, beat_count, 15);
    wait_taken(full_beats);

    // Buffer full: every slot held and the decoder idle
    status = '0;
    while (status[4:0] != 5'(HD_SLOTS)) begin
      if (core_cycle - progress_cycle > CODEWORD_LIMIT) begin
        fail($sformatf("backpressure: STATUS %h, never ten slots held with the decoder idle", status));
      end
      reg_read(ADDR_STATUS, status);
    end
    ready_seen = 0;
    repeat (1000) begin
      @(negedge clk_core);
      if (llr_ready !== 1'b0) begin
        ready_seen = ready_seen + 1;
      end
    end
    if (ready_seen != 0 || beats_taken != full_beats || expect_index != 0) begin
      report($sformatf("backpressure: buffer full, yet llr_ready high for %0d cycles, %0d beats taken, %0d sent",
                       ready_seen, beats_taken, expect_index));
    end
    reg_expect(ADDR_STATUS, 32'(HD_SLOTS), "STATUS with the buffer full");

    // The first packet's last beat releases a slot
    ready_mode = READY_ALWAYS;
    while (packets_received == 0) begin
      @(negedge clk_core);
    end
    release_cycle = packet_end_cycle[0];
    rise_cycle    = -1;
    // At a falling edge core_cycle numbers the next rising edge, which samples llr_ready
    while (rise_cycle < 0 && core_cycle < release_cycle + 50) begin
      if (llr_ready === 1'b1) begin
        rise_cycle = core_cycle;
      end else begin
        @(negedge clk_core);
      end
    end
    if (rise_cycle < 0 || rise_cycle - release_cycle > READY_RISE_CYCLES + 1) begin
      report($sformatf("backpressure: llr_ready rose %0d cycles after a slot was released", rise_cycle - release_cycle));
    end

    stall_percent = 25;
    ready_mode    = READY_RANDOM;
    wait_stream_done();
    check_stream_totals();
    check_counters();
  endtask

  // Channel 1 continues mid-frame after a core reset while channel 0 starts a frame
  task automatic run_channel_reset();
    int           order [9];
    int           packets [5];
    int           base;
    int           cut;
    logic [647:0] first;

    // Codeword n of the case is codeword n div 4 of a 64QAM frame at rate 0.8 on channel n mod 4
    if (beat_count != int'(case_meta[META_CODEWORDS]) * BEATS_PER_CODEWORD || case_meta[META_CODEWORDS] < 10) begin
      fail("channel_reset: the case must hold at least ten whole codewords");
    end
    for (int codeword = 0; codeword < 10; codeword++) begin
      first = case_beats[codeword * BEATS_PER_CODEWORD];
      if (first[641:639] != 3'd4 || first[638:637] != 2'd2 || first[636:635] != 2'(codeword % 4)
          || first[642] != (codeword < 4)) begin
        fail($sformatf("channel_reset: codeword %0d is not the 64QAM rate-0.8 codeword %0d of channel %0d",
                       codeword, codeword / 4, codeword % 4));
      end
    end
    for (int word = META_CORRECTED; word <= META_INGEST_ERRORS; word++) begin
      if (case_meta[word] != 0) begin
        fail("channel_reset: the case must leave every counter at 0");
      end
    end

    // Before the reset, channel 1 starts a frame and its second codeword is cut. After it, the rest of
    // that codeword, then channel 0's frame with channel 1's second and third codewords between its own,
    // and channel 1's next frame.
    order = '{1, 5, 0, 5, 4, 9, 8, 1, 5};
    base  = BEAT_DEPTH / 2;
    for (int index = 0; index < 9; index++) begin
      for (int beat = 0; beat < BEATS_PER_CODEWORD; beat++) begin
        case_beats[base + index * BEATS_PER_CODEWORD + beat] = case_beats[order[index] * BEATS_PER_CODEWORD + beat];
      end
    end
    packets = '{0, 4, 8, 1, 5};
    select_packets(packets);

    power_up();
    set_case_registers();
    stall_percent = 25;
    ready_mode    = READY_RANDOM;
    compare_mode  = COMPARE_OFF;
    cut           = BEATS_PER_CODEWORD + 30;
    start_feed(base, base + cut, 15);
    wait_taken(cut);
    core_reset_edge(1'b0);
    repeat (5) @(negedge clk_core);
    core_reset_edge(1'b1);

    // Registers are back at reset values, so the case's values go in before the feed goes on
    compare_mode = COMPARE_STREAM;
    expect_index = 0;
    set_case_registers();
    take_target   = 9 * BEATS_PER_CODEWORD;
    expect_target = stream_count;
    start_feed(base + cut, base + 9 * BEATS_PER_CODEWORD, 15);
    wait_stream_done();
    check_stream_totals();
    check_counters();
  endtask

  // Expected stream cut down to the listed packets of the case, in the order given
  task automatic select_packets(input int packets [5]);
    logic [147:0] selected [STREAM_DEPTH];
    int           starts [PACKET_LIMIT];
    int           count;

    starts = packet_start;
    starts[packet_count] = stream_count;
    count = 0;
    foreach (packets[index]) begin
      packet_start[index] = count;
      for (int beat = starts[packets[index]]; beat < starts[packets[index] + 1]; beat++) begin
        selected[count] = case_stream[beat];
        count = count + 1;
      end
    end
    for (int beat = 0; beat < count; beat++) begin
      case_stream[beat] = selected[beat];
    end
    packet_count = $size(packets);
    stream_count = count;
  endtask

  // Register map, counters and the iteration limits
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] counters [9];
    longint      latency [4];
    longint      iteration_cycles;
    longint      tolerance;
    longint      min_latency [2];
    int          max_settings [4];
    int          min_settings [2];
    logic [7:0]  unmapped [6];
    logic [7:0]  counter_address [9];
    int          nonzero;
    int          busy_seen;

    power_up();

    // Reset values
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL reset value");
    reg_expect(ADDR_ITERATION, ITERATION_RESET, "ITERATION reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_INGEST_ERRORS, 32'h0, "INGEST_ERRORS reset value");
    for (int channel = 0; channel < 4; channel++) begin
      reg_expect(ADDR_CORRECTED + 8'(4 * channel), 32'h0, "CORRECTED reset value");
      reg_expect(ADDR_FAILED + 8'(4 * channel), 32'h0, "FAILED reset value");
    end

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{8'h14, 8'h1C, 8'h40, 8'h7C, 8'hC0, 8'hFC};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, "unmapped address");
    end

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after writes elsewhere");
    reg_expect(ADDR_ITERATION, ITERATION_RESET, "ITERATION after writes elsewhere");

    // Read and write, unnamed bits read 0, address bits [1:0] ignored
    reg_write(ADDR_CONTROL, 32'hFFFF_FFF5);
    reg_expect(ADDR_CONTROL, 32'h0000_0005, "CONTROL written 0xFFFFFFF5");
    reg_write(ADDR_CONTROL | 8'h3, 32'h0000_000A);
    reg_expect(ADDR_CONTROL | 8'h1, 32'h0000_000A, "CONTROL through byte address 0x05");
    reg_expect(ADDR_ID | 8'h2, ID_VALUE, "ID through byte address 0x02");
    reg_write(ADDR_ITERATION, 32'hFFFF_FFFF);
    reg_expect(ADDR_ITERATION, ITERATION_MASK, "ITERATION written 0xFFFFFFFF");
    reg_write(ADDR_ITERATION, 32'h0000_0000);
    reg_expect(ADDR_ITERATION, 32'h0000_0000, "ITERATION written 0");
    reg_write(ADDR_CONTROL, CONTROL_RESET);

    // MAX_ITER through the decoding time of codewords that always reach the cap
    load_case("workload");
    ready_mode   = READY_ALWAYS;
    compare_mode = COMPARE_SHAPE;
    max_settings = '{0, 1, 2, 3};
    busy_seen    = 0;
    for (int index = 0; index < 4; index++) begin
      reg_write(ADDR_ITERATION, 32'h0000_0200 | 32'(max_settings[index]));
      set_shape(index);
      start_feed(index * BEATS_PER_CODEWORD, (index + 1) * BEATS_PER_CODEWORD, 0);
      wait_taken((index + 1) * BEATS_PER_CODEWORD);
      while (packets_received <= index) begin
        if (index == 3 && busy_seen == 0) begin
          reg_read(ADDR_STATUS, value);
          if (value == 32'h0000_0011) begin
            busy_seen = 1;
          end
        end else begin
          @(negedge clk_core);
        end
      end
      latency[index] = packet_first_cycle[index] - last_take_cycle;
      $display("NOTE MAX_ITER %0d: %0d clk_core cycles from the last beat taken to the first beat sent",
               max_settings[index], latency[index]);
    end
    if (busy_seen == 0) begin
      report("registers: STATUS never read 0x11 (one slot held, decoder busy) during decoding");
    end
    compare_mode     = COMPARE_OFF;
    iteration_cycles = latency[2] - latency[1];
    tolerance        = iteration_cycles / 50 + 2;
    if (latency[0] < latency[1] - tolerance || latency[0] > latency[1] + tolerance) begin
      report($sformatf("MAX_ITER 0 decoded for %0d cycles, MAX_ITER 1 for %0d", latency[0], latency[1]));
    end
    if (iteration_cycles < 200) begin
      report($sformatf("MAX_ITER 2 took %0d cycles more than MAX_ITER 1", iteration_cycles));
    end
    if (latency[3] - latency[2] < iteration_cycles - tolerance || latency[3] - latency[2] > iteration_cycles + tolerance) begin
      report($sformatf("MAX_ITER 3 took %0d cycles more than MAX_ITER 2, one iteration is %0d", latency[3] - latency[2],
                       iteration_cycles));
    end

    // A reserved rate is an ingest error
    for (int beat = 0; beat < BEATS_PER_CODEWORD; beat++) begin
      case_beats[BEAT_DEPTH - BEATS_PER_CODEWORD + beat] = case_beats[beat];
      case_beats[BEAT_DEPTH - BEATS_PER_CODEWORD + beat][638:637] = 2'd3;
    end
    start_feed(BEAT_DEPTH - BEATS_PER_CODEWORD, BEAT_DEPTH, 0);
    wait_taken(5 * BEATS_PER_CODEWORD);
    reg_expect(ADDR_INGEST_ERRORS, 32'h1, "INGEST_ERRORS after a reserved rate");

    // Write clears one counter and leaves the others
    counter_address[0] = ADDR_INGEST_ERRORS;
    for (int channel = 0; channel < 4; channel++) begin
      counter_address[1 + channel] = ADDR_CORRECTED + 8'(4 * channel);
      counter_address[5 + channel] = ADDR_FAILED + 8'(4 * channel);
    end
    foreach (counter_address[index]) begin
      reg_read(counter_address[index], counters[index]);
    end
    // Each nonzero counter is seen unchanged after the write to the one before it
    nonzero = 0;
    foreach (counter_address[index]) begin
      if (counters[index] != 0) begin
        if (index != 0) begin
          nonzero = nonzero + 1;
        end
        reg_expect(counter_address[index], counters[index], "counter after a write to another");
        reg_write(counter_address[index], 32'h5A5A_A5A5);
        reg_expect(counter_address[index], 32'h0, "counter after a write");
      end
    end
    if (nonzero == 0) begin
      report("registers: no CORRECTED or FAILED counter counted, so no write clear was seen");
    end

    // MIN_ITER through a decodable codeword that stops on a zero syndrome
    load_case("rates");
    min_settings = '{1, 12};
    for (int index = 0; index < 2; index++) begin
      reg_write(ADDR_ITERATION, 32'h0000_000C | (32'(min_settings[index]) << 8));
      compare_mode = COMPARE_STREAM;
      expect_index = 0;
      start_feed(0, BEATS_PER_CODEWORD, 0);
      wait_taken((6 + index) * BEATS_PER_CODEWORD);
      while (packets_received <= 4 + index) begin
        @(negedge clk_core);
      end
      min_latency[index] = packet_first_cycle[4 + index] - last_take_cycle;
      $display("NOTE MIN_ITER %0d: %0d clk_core cycles from the last beat taken to the first beat sent",
               min_settings[index], min_latency[index]);
      if (expect_index != packet_start[1]) begin
        report($sformatf("registers: MIN_ITER %0d gave a packet of %0d beats", min_settings[index], expect_index));
      end
    end
    if (min_latency[1] - min_latency[0] < iteration_cycles - tolerance) begin
      report("registers: MIN_ITER 12 did not delay the stop on a zero syndrome by an iteration against MIN_ITER 1");
    end

    compare_mode = COMPARE_OFF;
    reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
  endtask

  // Form of a workload packet decoded with fewer iterations than the case
  task automatic set_shape(input int codeword);
    shape_beats     = packet_start[1];
    shape_last_keep = case_stream[packet_start[1] - 1][143:128];
    shape_channel   = case_beats[codeword * BEATS_PER_CODEWORD][636:635];
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    longint case_cycles;

    // Inputs from time 0
    rst_core_n       = 1'b1;
    rst_reg_n        = 1'b1;
    llr_valid        = 1'b0;
    llr_data         = '0;
    llr_channel      = '0;
    llr_rate         = '0;
    llr_qam          = '0;
    llr_frame_start  = 1'b0;
    ts_tready        = 1'b0;
    reg_req          = 1'b0;
    reg_we           = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    scan_en          = 1'b0;
    scan_mode        = 1'b0;
    scan_in          = '0;

    core_cycle       = 0;
    progress_cycle   = 0;
    bench_errors     = 0;
    mismatches       = 0;
    feed_next        = 0;
    feed_end         = 0;
    take_target      = 0;
    expect_target    = 0;
    feed_gap_percent = 0;
    beats_taken      = 0;
    last_take_cycle  = 0;
    power_up_done    = 1'b0;
    ready_mode       = READY_ALWAYS;
    stall_percent    = 0;
    compare_mode     = COMPARE_OFF;
    expect_index     = 0;
    beats_received   = 0;
    beats_ignored    = 0;
    packets_received = 0;
    packets_started  = 0;
    packet_beat      = 0;
    shape_beats      = 0;
    shape_last_keep  = '0;
    shape_channel    = '0;
    case_name        = "";

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    feed_random  = 64'h1F83_D9AB_FB41_BD6B ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    ready_random = 64'h5BE0_CD19_137E_2179 ^ (64'(seed) * 64'hC2B2_AE3D_27D4_EB4F);
    bench_random = 64'h6A09_E667_F3BC_C908 ^ (64'(seed) * 64'h1656_67B1_9E37_79F9);

    // Case of each run
    case (test_name)
      "stream_reset", "reg_reset": load_case("rates");
      "channel_reset":             load_case("backpressure");
      "registers":                 load_case("workload");
      "workload", "rates", "frames", "bch", "core_reset", "dropped_beat", "channels", "backpressure":
        load_case(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    case_cycles     = longint'(case_meta[META_CODEWORDS]) * CODEWORD_LIMIT;
    watchdog_cycles = 100000 + ((test_name == "stream_reset") ? 2 * case_cycles : case_cycles);
    $display("RUN test %s seed %0d clk_core %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload":      run_workload();
      "core_reset":    run_core_reset();
      "stream_reset":  run_stream_reset();
      "reg_reset":     run_reg_reset();
      "backpressure":  run_backpressure();
      "bch":           run_bch();
      "registers":     run_registers();
      "channel_reset": run_channel_reset();
      default:         run_plain(15, 25);
    endcase

    // Verdict
    if (packets_received == 0) begin
      report("no packet received");
    end
    print_summary();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
