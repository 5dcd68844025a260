--- a/tb/dtmb_fec_tb.sv
+++ b/tb/dtmb_fec_tb.sv
@@ -24,12 +24,16 @@
   localparam real FAB_PHASE_NS       = 0.2;
   localparam real REG_PHASE_NS       = 3.3;
   localparam real REG_DRIVE_NS       = 1.0;
+  localparam longint REG_PERIOD_PS   = longint'(REG_PERIOD_NS * 1000.0);
+  localparam longint REG_FIRST_PS    = longint'((REG_PHASE_NS + REG_PERIOD_NS / 2.0) * 1000.0);
 
   localparam int  REG_TIMEOUT        = 200;
   localparam int  PROGRESS_LIMIT     = 60000;
   localparam int  CODEWORD_LIMIT     = 50000;
   localparam int  DRAIN_CYCLES       = 200;
   localparam int  REPORTS            = 10;
+  localparam int  ITERATION_DEPTH    = 64;
+  localparam int  EVENT_SEARCH       = 64;
 
   localparam logic [7:0]  ADDR_ID            = 8'h00;
   localparam logic [7:0]  ADDR_CONTROL       = 8'h04;
@@ -38,6 +42,7 @@
   localparam logic [7:0]  ADDR_INGEST_ERRORS = 8'h10;
   localparam logic [7:0]  ADDR_CORRECTED     = 8'h20;
   localparam logic [7:0]  ADDR_FAILED        = 8'h30;
+  localparam logic [7:0]  ADDR_ITER_MONITOR  = 8'h40;
 
   localparam logic [31:0] ID_VALUE           = 32'hD7B0_FEC1;
   localparam logic [31:0] CONTROL_RESET      = 32'h0000_000F;
@@ -211,7 +216,10 @@
   string         test_name;
   longint        seed;
   real           core_period_ns;
+  longint        core_low_ps;
+  longint        core_period_ps;
   longint        core_cycle;
+  longint        reg_cycle;
   longint        watchdog_cycles;
   longint        progress_cycle;
   int            bench_errors;
@@ -246,6 +254,20 @@
   logic [1:0]    shape_channel;
   int            mismatches;
 
+  // Iteration monitor: the model's counts and the register values they give, one state per decoded codeword
+  logic [31:0]   iteration_words  [ITERATION_DEPTH];
+  int            iteration_count;
+  logic [31:0]   monitor_words    [ITERATION_DEPTH];
+  logic [31:0]   monitor_expected [ITERATION_DEPTH + 1][4];
+  logic          monitor_seen     [ITERATION_DEPTH + 1][4];
+  int            monitor_total;
+  int            monitor_beat_base;
+  int            monitor_packet_base;
+  logic [31:0]   monitor_value    [4];
+
+  // Set here and not in the main process, where Verilator 5.046 kept a copy of its own that never saw the count
+  int            monitor_reads = 0;
+
   function automatic logic [63:0] next_state(input logic [63:0] state);
     state = state ^ (state << 13);
     state = state ^ (state >> 7);
@@ -265,6 +287,8 @@
     void'($value$plusargs("period_ns=%f", core_period_ns));
     high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
     low_ns  = core_period_ns - high_ns;
+    core_low_ps    = longint'(low_ns * 1000.0);
+    core_period_ps = core_low_ps + longint'(high_ns * 1000.0);
     forever begin
       #(low_ns) clk_core = 1'b1;
       #(high_ns) clk_core = 1'b0;
@@ -293,6 +317,10 @@
     core_cycle <= core_cycle + 1;
   end
 
+  always @(posedge clk_reg) begin
+    reg_cycle <= reg_cycle + 1;
+  end
+
   // ---------------------------------------------------------------------------
   // Reporting
   // ---------------------------------------------------------------------------
@@ -683,6 +711,144 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Iteration monitor
+  // ---------------------------------------------------------------------------
+  function automatic logic [31:0] monitor_after(input logic [31:0] value, input logic [3:0] iterations);
+    logic [3:0] peak;
+    peak = (iterations > value[11:8]) ? iterations : value[11:8];
+    return {20'd0, peak, 4'd0, iterations};
+  endfunction
+
+  function automatic logic [7:0] monitor_address(input int channel);
+    return ADDR_ITER_MONITOR + 8'(4 * channel);
+  endfunction
+
+  task automatic load_iterations(input string name);
+    foreach (iteration_words[index]) begin
+      iteration_words[index] = '1;
+    end
+    $readmemh({"tests/cases/iterations/", name, ".hex"}, iteration_words);
+    iteration_count = 0;
+    while (iteration_count < ITERATION_DEPTH && iteration_words[iteration_count] !== '1) begin
+      iteration_count = iteration_count + 1;
+    end
+    if (iteration_count == 0) begin
+      fail($sformatf("iterations/%s.hex missing or empty", name));
+    end
+  endtask
+
+  // States after each codeword of monitor_words, from a cleared register
+  task automatic monitor_plan(input int count, input int beat_base, input int packet_base);
+    int channel;
+
+    monitor_total       = count;
+    monitor_beat_base   = beat_base;
+    monitor_packet_base = packet_base;
+    for (int channel_index = 0; channel_index < 4; channel_index++) begin
+      monitor_expected[0][channel_index] = '0;
+    end
+    for (int index = 0; index < count; index++) begin
+      monitor_expected[index + 1] = monitor_expected[index];
+      channel = monitor_words[index][5:4];
+      monitor_expected[index + 1][channel] = monitor_after(monitor_expected[index][channel], monitor_words[index][3:0]);
+    end
+    for (int index = 0; index <= ITERATION_DEPTH; index++) begin
+      for (int channel_index = 0; channel_index < 4; channel_index++) begin
+        monitor_seen[index][channel_index] = 1'b0;
+      end
+    end
+  endtask
+
+  // The loaded counts, those before a core reset or those after it, at most `limit` of them
+  task automatic monitor_take(input logic before_reset, input int limit, input int beat_base, input int packet_base);
+    int count;
+
+    count = 0;
+    for (int index = 0; index < iteration_count; index++) begin
+      if (iteration_words[index][6] == before_reset && count < limit) begin
+        monitor_words[count] = iteration_words[index];
+        count = count + 1;
+      end
+    end
+    if (!before_reset && count != limit) begin
+      fail($sformatf("case %s: %0d decoded codewords in the iteration counts, %0d packets", case_name, count, limit));
+    end
+    monitor_plan(count, beat_base, packet_base);
+  endtask
+
+  // A read during traffic returns the state after k codewords, from those whose packets had started when the
+  // request was made to those whose last beat had been taken when reg_ack rose
+  task automatic monitor_read(input int channel, input string what);
+    logic [31:0] value;
+    int          low;
+    int          high;
+    logic        matched;
+
+    low = packets_started - monitor_packet_base;
+    reg_read(monitor_address(channel), value);
+    monitor_reads = monitor_reads + 1;
+    high = 0;
+    while (high < monitor_total && int'(monitor_words[high][31:16]) < beats_taken - monitor_beat_base) begin
+      high = high + 1;
+    end
+    matched = 1'b0;
+    for (int index = low; index <= high && index <= monitor_total; index++) begin
+      if (monitor_expected[index][channel] === value) begin
+        matched = 1'b1;
+        monitor_seen[index][channel] = 1'b1;
+      end
+    end
+    if (!matched) begin
+      report($sformatf("ITER_MONITOR[%0d] %s: read %h, expected the value after %0d to %0d codewords (%h to %h)",
+                       channel, what, value, low, high, monitor_expected[(low < monitor_total) ? low : monitor_total][channel],
+                       monitor_expected[(high < monitor_total) ? high : monitor_total][channel]));
+    end
+  endtask
+
+  // Each channel in turn while the case's beats are taken and sent
+  task automatic monitor_watch();
+    int channel;
+
+    channel = 0;
+    while (expect_index < expect_target || beats_taken < take_target) begin
+      monitor_read(channel, "during traffic");
+      channel = (channel + 1) % 4;
+    end
+  endtask
+
+  task automatic monitor_final(input string what);
+    for (int channel = 0; channel < 4; channel++) begin
+      reg_expect(monitor_address(channel), monitor_expected[monitor_total][channel],
+                 $sformatf("ITER_MONITOR[%0d] %s", channel, what));
+    end
+  endtask
+
+  task automatic monitor_summary();
+    $display("NOTE ITER_MONITOR reads checked against a window of codewords: %0d", monitor_reads);
+  endtask
+
+  // Every codeword's state was read at least once while it held
+  task automatic monitor_check_seen();
+    int   channel;
+    int   index;
+    logic seen;
+
+    for (int codeword = 0; codeword < monitor_total; codeword++) begin
+      channel = monitor_words[codeword][5:4];
+      index   = codeword + 1;
+      seen    = 1'b0;
+      do begin
+        seen  = seen | monitor_seen[index][channel];
+        index = index + 1;
+      end while (index <= monitor_total && monitor_words[index - 1][5:4] != channel);
+      if (!seen) begin
+        report($sformatf("ITER_MONITOR[%0d] %h after codeword %0d was never read", channel,
+                         monitor_expected[codeword + 1][channel], codeword));
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
   // ---------------------------------------------------------------------------
 
@@ -695,10 +861,46 @@
     compare_mode  = COMPARE_STREAM;
     take_target   = beat_count;
     expect_target = stream_count;
+    load_iterations(case_name);
+    monitor_take(1'b0, packet_count, 0, 0);
     start_feed(0, beat_count, gap_percent);
+    monitor_watch();
+    wait_stream_done();
+    check_stream_totals();
+    check_counters();
+    monitor_final("at the end of the case");
+  endtask
+
+  // PEAK and LAST through codewords whose noise changes, after the channels case
+  task automatic run_noise_steps();
+    load_case("noise_steps");
+
+    // Counters and ITER_MONITOR start from 0
+    reg_write(ADDR_INGEST_ERRORS, 32'h0);
+    for (int channel = 0; channel < 4; channel++) begin
+      reg_write(ADDR_CORRECTED + 8'(4 * channel), 32'h0);
+      reg_write(ADDR_FAILED + 8'(4 * channel), 32'h0);
+      bench_random = next_state(bench_random);
+      reg_write(monitor_address(channel), bench_random[31:0]);
+      reg_expect(monitor_address(channel), 32'h0, "ITER_MONITOR after a write");
+    end
+    set_case_registers();
+
+    stall_percent = 25;
+    ready_mode    = READY_RANDOM;
+    compare_mode  = COMPARE_STREAM;
+    expect_index  = 0;
+    take_target   = beats_taken + beat_count;
+    expect_target = stream_count;
+    load_iterations(case_name);
+    monitor_take(1'b0, packet_count, beats_taken, packets_started);
+    start_feed(0, beat_count, 15);
+    monitor_watch();
     wait_stream_done();
     check_stream_totals();
     check_counters();
+    monitor_final("at the end of the case");
+    monitor_check_seen();
   endtask
 
   // Counters of a channel with one packet are final when its first beat is sent
@@ -719,6 +921,8 @@
     compare_mode  = COMPARE_STREAM;
     take_target   = beat_count;
     expect_target = stream_count;
+    load_iterations(case_name);
+    monitor_take(1'b0, packet_count, 0, 0);
     start_feed(0, beat_count, 15);
     for (int packet = 0; packet < packet_count; packet++) begin
       while (packets_started <= packet) begin
@@ -730,11 +934,13 @@
                    $sformatf("CORRECTED[%0d] when its packet starts", channel));
         reg_expect(ADDR_FAILED + 8'(4 * channel), case_meta[META_FAILED + channel],
                    $sformatf("FAILED[%0d] when its packet starts", channel));
+        monitor_read(channel, "when its packet starts");
       end
     end
     wait_stream_done();
     check_stream_totals();
     check_counters();
+    monitor_final("at the end of the case");
   endtask
 
   // Four 64QAM channels at the iteration cap
@@ -807,6 +1013,8 @@
     end
 
     power_up();
+    load_iterations(case_name);
+    monitor_take(1'b1, ITERATION_DEPTH, 0, 0);
 
     // MAX_ITER 15 acts as 12, so only the read-back tells it from the reset value
     reg_write(ADDR_ITERATION, ITERATION_RESET | 32'hF);
@@ -820,6 +1028,10 @@
     start_feed(0, reset_after, 15);
     wait_taken(reset_after);
 
+    // The feed is held at the reset point during these reads
+    monitor_read(0, "before the core reset");
+    monitor_read(1, "before the core reset");
+
     // The held beat stays offered during the reset
     core_reset_edge(1'b0);
     feed_end = beat_count;
@@ -835,11 +1047,18 @@
     reg_expect(ADDR_ITERATION, ITERATION_RESET, "ITERATION just after the core reset");
     reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the core reset");
     reg_expect(ADDR_INGEST_ERRORS, 32'h0, "INGEST_ERRORS after the core reset");
+    for (int channel = 0; channel < 4; channel++) begin
+      reg_expect(monitor_address(channel), 32'h0, "ITER_MONITOR after the core reset");
+    end
 
+    monitor_take(1'b0, packet_count, 0, packets_started);
+    monitor_watch();
     wait_stream_done();
     check_stream_totals();
     check_counters();
+    monitor_final("at the end of the case");
     shift_mode_reset();
+    reg_expect(monitor_address(0), 32'h0, "ITER_MONITOR[0] after the core reset in scan_mode");
   endtask
 
   // In scan_mode the synchronized core reset follows rst_core_n directly, so llr_ready falls on the first
@@ -884,6 +1103,8 @@
     stall_percent = 25;
     ready_mode    = READY_RANDOM;
     compare_mode  = COMPARE_STREAM;
+    load_iterations(case_name);
+    monitor_take(1'b0, packet_count, 0, 0);
     start_feed(0, beat_count, 15);
 
     first_packet_beats = packet_start[1];
@@ -891,7 +1112,10 @@
       @(negedge clk_core);
     end
     ready_mode = READY_HELD_LOW;
-    repeat (40) @(negedge clk_core);
+    fork
+      repeat (40) @(negedge clk_core);
+      monitor_read(0, "before the core reset");
+    join
     if (ts_tvalid !== 1'b1) begin
       report("stream_reset: no beat offered while ts_tready is held low in mid-packet");
     end
@@ -910,17 +1134,24 @@
 
     // Registers are back at reset values, so the case's values go in before the replay
     ready_mode = READY_RANDOM;
+    reg_expect(monitor_address(0), 32'h0, "ITER_MONITOR[0] just after the core reset");
     reg_expect(ADDR_ITERATION, ITERATION_RESET, "ITERATION just after the core reset");
+    for (int channel = 1; channel < 4; channel++) begin
+      reg_expect(monitor_address(channel), 32'h0, "ITER_MONITOR after the core reset");
+    end
     set_case_registers();
     @(negedge clk_core);
     expect_index = 0;
     compare_mode = COMPARE_STREAM;
     take_target   = beats_taken + PREFIX_CODEWORDS * BEATS_PER_CODEWORD;
     expect_target = packet_start[PREFIX_CODEWORDS];
+    monitor_take(1'b0, PREFIX_CODEWORDS, beats_taken, packets_started);
     start_feed(0, PREFIX_CODEWORDS * BEATS_PER_CODEWORD, 15);
+    monitor_watch();
     wait_stream_done();
     check_stream_totals();
     check_counters();
+    monitor_final("after the replay");
   endtask
 
   // Register-port resets in mid-traffic, then register accesses across core resets
@@ -938,6 +1169,8 @@
 
     power_up();
     set_case_registers();
+    load_iterations(case_name);
+    monitor_take(1'b0, PREFIX_CODEWORDS, 0, 0);
     iteration     = case_iteration();
     stall_percent = 25;
     ready_mode    = READY_RANDOM;
@@ -952,6 +1185,7 @@
     repeat (2) @(negedge clk_reg);
     port_reset(3);
     reg_expect(ADDR_ITERATION, iteration, "ITERATION just after a port reset that dropped a read");
+    monitor_read(0, "after a port reset that dropped a read");
 
     // Port reset while reg_ack is high
     start_request(1'b0, ADDR_ID, 32'h0);
@@ -961,6 +1195,7 @@
     port_reset(3);
     reg_expect(ADDR_CONTROL, case_meta[META_ENABLES] & CONTROL_MASK,
                "CONTROL just after a port reset during an acknowledge");
+    monitor_read(1, "after a port reset during an acknowledge");
 
     // Port reset on a write in flight; MAX_ITER 14 acts as 12 like the case's value
     start_request(1'b1, ADDR_ITERATION, (iteration & 32'hF00) | 32'hE);
@@ -974,10 +1209,28 @@
     if (value !== iteration) begin
       reg_write(ADDR_ITERATION, iteration);
     end
+    monitor_read(2, "after a port reset on a write");
 
+    monitor_watch();
     wait_stream_done();
     check_stream_totals();
     check_counters();
+    monitor_final("after the traffic");
+
+    // A port reset alone leaves ITER_MONITOR
+    port_reset(3);
+    monitor_final("after a port reset alone");
+
+    // A clear dropped by a port reset takes effect or not
+    start_request(1'b1, monitor_address(1), 32'h0);
+    @(negedge clk_reg);
+    port_reset(2);
+    reg_read(monitor_address(1), value);
+    if (value !== monitor_expected[monitor_total][1] && value !== 32'h0) begin
+      report($sformatf("ITER_MONITOR[1] %h after a dropped clear, neither the old value %h nor 0", value,
+                       monitor_expected[monitor_total][1]));
+    end
+    reg_expect(monitor_address(0), monitor_expected[monitor_total][0], "ITER_MONITOR[0] after a clear of another");
 
     // Write during a core reset lands after it, on the reset values
     reg_write(ADDR_ITERATION, 32'h0000_0305);
@@ -999,6 +1252,7 @@
     join
     reg_expect(ADDR_CONTROL, 32'h0000_0006, "CONTROL written during a core reset");
     reg_expect(ADDR_ITERATION, ITERATION_RESET, "ITERATION after a core reset");
+    reg_expect(monitor_address(0), 32'h0, "ITER_MONITOR[0] after a core reset");
 
     // Reads across a core reset return the value before or after it
     taken_reads = 0;
@@ -1072,6 +1326,8 @@
 
     power_up();
     set_case_registers();
+    load_iterations(case_name);
+    monitor_take(1'b0, packet_count, 0, 0);
     ready_mode   = READY_HELD_LOW;
     compare_mode = COMPARE_STREAM;
     take_target   = beat_count;
@@ -1100,6 +1356,12 @@
     end
     reg_expect(ADDR_STATUS, 32'(HD_SLOTS), "STATUS with the buffer full");
 
+    // Every held codeword is decoded and no packet has left
+    for (int channel = 0; channel < 4; channel++) begin
+      reg_expect(monitor_address(channel), monitor_expected[HD_SLOTS][channel],
+                 $sformatf("ITER_MONITOR[%0d] with the buffer full", channel));
+    end
+
     // The first packet's last beat releases a slot
     ready_mode = READY_ALWAYS;
     while (packets_received == 0) begin
@@ -1124,6 +1386,7 @@
     wait_stream_done();
     check_stream_totals();
     check_counters();
+    monitor_final("at the end of the case");
   endtask
 
   // Channel 1 continues mid-frame after a core reset while channel 0 starts a frame
@@ -1164,6 +1427,11 @@
     end
     packets = '{0, 4, 8, 1, 5};
     select_packets(packets);
+    load_iterations(case_name);
+    foreach (packets[index]) begin
+      monitor_words[index] = iteration_words[packets[index]];
+    end
+    monitor_plan($size(packets), 0, 0);
 
     power_up();
     set_case_registers();
@@ -1180,6 +1448,7 @@
     // Registers are back at reset values, so the case's values go in before the feed goes on
     compare_mode = COMPARE_STREAM;
     expect_index = 0;
+    reg_expect(monitor_address(1), 32'h0, "ITER_MONITOR[1] just after the core reset");
     set_case_registers();
     take_target   = 9 * BEATS_PER_CODEWORD;
     expect_target = stream_count;
@@ -1187,6 +1456,7 @@
     wait_stream_done();
     check_stream_totals();
     check_counters();
+    monitor_final("at the end of the case");
   endtask
 
   // Expected stream cut down to the listed packets of the case, in the order given
@@ -1215,7 +1485,7 @@
   // Register map, counters and the iteration limits
   task automatic run_registers();
     logic [31:0] value;
-    logic [31:0] counters [9];
+    logic [31:0] counters [13];
     longint      latency [4];
     longint      iteration_cycles;
     longint      tolerance;
@@ -1223,11 +1493,16 @@
     int          max_settings [4];
     int          min_settings [2];
     logic [7:0]  unmapped [6];
-    logic [7:0]  counter_address [9];
+    logic [7:0]  alias_base [3];
+    logic [7:0]  counter_address [13];
     int          nonzero;
     int          busy_seen;
+    logic [3:0]  iterations;
+    int          channel;
 
     power_up();
+    load_iterations("registers");
+    monitor_value = '{32'h0, 32'h0, 32'h0, 32'h0};
 
     // Reset values
     reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL reset value");
@@ -1237,10 +1512,11 @@
     for (int channel = 0; channel < 4; channel++) begin
       reg_expect(ADDR_CORRECTED + 8'(4 * channel), 32'h0, "CORRECTED reset value");
       reg_expect(ADDR_FAILED + 8'(4 * channel), 32'h0, "FAILED reset value");
+      reg_expect(monitor_address(channel), 32'h0, "ITER_MONITOR reset value");
     end
 
     // Unmapped addresses read 0 and ignore writes
-    unmapped = '{8'h14, 8'h1C, 8'h40, 8'h7C, 8'hC0, 8'hFC};
+    unmapped = '{8'h14, 8'h1C, 8'h50, 8'h7C, 8'hC0, 8'hFC};
     foreach (unmapped[index]) begin
       reg_write(unmapped[index], 32'hFFFF_FFFF);
       reg_expect(unmapped[index], 32'h0, "unmapped address");
@@ -1290,6 +1566,10 @@
       latency[index] = packet_first_cycle[index] - last_take_cycle;
       $display("NOTE MAX_ITER %0d: %0d clk_core cycles from the last beat taken to the first beat sent",
                max_settings[index], latency[index]);
+      register_count(index, 0, index * BEATS_PER_CODEWORD, max_settings[index], 2, iterations, channel);
+      monitor_value[channel] = monitor_after(monitor_value[channel], iterations);
+      reg_expect(monitor_address(channel), monitor_value[channel],
+                 $sformatf("ITER_MONITOR[%0d] after a codeword at MAX_ITER %0d", channel, max_settings[index]));
     end
     if (busy_seen == 0) begin
       report("registers: STATUS never read 0x11 (one slot held, decoder busy) during decoding");
@@ -1316,12 +1596,33 @@
     start_feed(BEAT_DEPTH - BEATS_PER_CODEWORD, BEAT_DEPTH, 0);
     wait_taken(5 * BEATS_PER_CODEWORD);
     reg_expect(ADDR_INGEST_ERRORS, 32'h1, "INGEST_ERRORS after a reserved rate");
+    reg_expect(monitor_address(0), monitor_value[0], "ITER_MONITOR[0] after a discarded codeword");
+    alias_base = '{8'h50, 8'h60, 8'hC0};
+
+    // Addresses one address bit away from ITER_MONITOR neither read nor clear it
+    for (int word = 0; word < 4; word++) begin
+      foreach (alias_base[index]) begin
+        reg_write(alias_base[index] + 8'(4 * word), 32'hFFFF_FFFF);
+        reg_expect(alias_base[index] + 8'(4 * word), 32'h0, "unmapped address beside ITER_MONITOR");
+      end
+    end
+    reg_write(ADDR_ID, 32'hFFFF_FFFF);
+    reg_write(ADDR_CONTROL, CONTROL_RESET);
+    reg_write(ADDR_ITERATION, 32'h0000_0203);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+
+    // ITER_MONITOR ignores address bits [1:0]
+    for (int channel = 0; channel < 4; channel++) begin
+      reg_expect(monitor_address(channel) | 8'(channel), monitor_value[channel],
+                 $sformatf("ITER_MONITOR[%0d] through byte address %h", channel, monitor_address(channel) | 8'(channel)));
+    end
 
     // Write clears one counter and leaves the others
     counter_address[0] = ADDR_INGEST_ERRORS;
     for (int channel = 0; channel < 4; channel++) begin
       counter_address[1 + channel] = ADDR_CORRECTED + 8'(4 * channel);
       counter_address[5 + channel] = ADDR_FAILED + 8'(4 * channel);
+      counter_address[9 + channel] = monitor_address(channel);
     end
     foreach (counter_address[index]) begin
       reg_read(counter_address[index], counters[index]);
@@ -1341,6 +1642,7 @@
     if (nonzero == 0) begin
       report("registers: no CORRECTED or FAILED counter counted, so no write clear was seen");
     end
+    monitor_value = '{32'h0, 32'h0, 32'h0, 32'h0};
 
     // MIN_ITER through a decodable codeword that stops on a zero syndrome
     load_case("rates");
@@ -1360,15 +1662,230 @@
       if (expect_index != packet_start[1]) begin
         report($sformatf("registers: MIN_ITER %0d gave a packet of %0d beats", min_settings[index], expect_index));
       end
+      register_count(4 + index, 1, 0, 12, min_settings[index], iterations, channel);
+      monitor_value[channel] = monitor_after(monitor_value[channel], iterations);
+      reg_expect(monitor_address(channel), monitor_value[channel],
+                 $sformatf("ITER_MONITOR[%0d] after a codeword at MIN_ITER %0d", channel, min_settings[index]));
     end
     if (min_latency[1] - min_latency[0] < iteration_cycles - tolerance) begin
       report("registers: MIN_ITER 12 did not delay the stop on a zero syndrome by an iteration against MIN_ITER 1");
     end
 
+    run_event_timing();
+
     compare_mode = COMPARE_OFF;
     reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
   endtask
 
+  // A line of iterations/registers.hex, which must give the codeword and settings that the run uses
+  task automatic register_count(input int entry, input int case_number, input int first_beat, input int max_iter,
+                                input int min_iter, output logic [3:0] iterations, output int channel);
+    logic [31:0] word;
+
+    word = iteration_words[entry];
+    if (entry >= iteration_count || word[31:28] != 4'(case_number) || word[27:16] != 12'(first_beat)
+        || word[15:12] != 4'(min_iter) || word[11:8] != 4'(max_iter)) begin
+      fail($sformatf("iterations/registers.hex line %0d (%h) is not codeword %0d of case %0d at MAX_ITER %0d, MIN_ITER %0d",
+                     entry, word, first_beat / BEATS_PER_CODEWORD, case_number, max_iter, min_iter));
+    end
+    iterations = word[3:0];
+    channel    = word[5:4];
+  endtask
+
+  // Workload codeword 3 decoded alone with the block otherwise idle
+  task automatic replay(input int max_iter);
+    int packet;
+
+    packet = packets_received;
+    reg_write(ADDR_ITERATION, 32'h0000_0200 | 32'(max_iter));
+    start_feed(3 * BEATS_PER_CODEWORD, 4 * BEATS_PER_CODEWORD, 0);
+    while (packets_received <= packet) begin
+      @(negedge clk_core);
+    end
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a replayed codeword");
+  endtask
+
+  // Replays workload codeword 3 with a register access performed `offset` clk_core cycles after its last beat
+  // is taken. The access is requested just after a clk_reg edge, crosses on the second clk_reg edge after that
+  // one and is performed on the fourth clk_core edge after the crossing, so the replay starts on the cycle that
+  // brings the two together. Edge times follow from the clock generators in whole picoseconds, and the clk_core
+  // edge count at the crossing edge confirms them. The first beat sent must follow the last beat taken by the
+  // reference distance, as in a decode without the access.
+  task automatic timed_replay(input longint offset, input longint reference, input logic write,
+                              input logic [7:0] address, input logic [31:0] write_data, output logic [31:0] value);
+    longint cross_ps;
+    longint request;
+    longint perform;
+    longint start;
+    longint crossed;
+    int     packet;
+
+    packet = packets_received;
+
+    // The first clk_reg edge that leaves time for the whole codeword, with no clk_core edge on its crossing edge
+    @(negedge clk_reg);
+    request = reg_cycle - 1;
+    do begin
+      request  = request + 1;
+      cross_ps = REG_FIRST_PS + (request + 2) * REG_PERIOD_PS;
+      perform  = (cross_ps - core_low_ps) / core_period_ps + 4;
+      start    = perform - offset - (BEATS_PER_CODEWORD - 1);
+    end while (start < core_cycle + 8 || (cross_ps - core_low_ps) % core_period_ps == 0);
+
+    fork
+      begin
+        while (core_cycle < start - 2) begin
+          @(negedge clk_core);
+        end
+        start_feed(3 * BEATS_PER_CODEWORD, 4 * BEATS_PER_CODEWORD, 0);
+      end
+      begin
+        while (reg_cycle < request) begin
+          @(negedge clk_reg);
+        end
+        reg_access(write, address, write_data, value);
+      end
+      begin
+        while (reg_cycle < request + 2) begin
+          @(negedge clk_reg);
+        end
+        @(posedge clk_reg);
+        crossed = core_cycle;
+      end
+    join
+
+    while (packets_received <= packet) begin
+      @(negedge clk_core);
+    end
+    if (crossed != perform - 3 || last_take_cycle != start + BEATS_PER_CODEWORD - 1) begin
+      report($sformatf("timed replay: crossing before clk_core edge %0d, last beat in cycle %0d; planned %0d and %0d",
+                       crossed, last_take_cycle, perform - 3, start + BEATS_PER_CODEWORD - 1));
+    end
+    if (packet_first_cycle[packet] - last_take_cycle != reference) begin
+      report($sformatf("timed replay: first beat sent %0d cycles after the last beat taken, reference %0d",
+                       packet_first_cycle[packet] - last_take_cycle, reference));
+    end
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a replayed codeword");
+  endtask
+
+  // Read of ITER_MONITOR[3], cleared beforehand, in a replay at MAX_ITER 1; old_value is 1 when the read returned 0
+  task automatic timed_read(input longint offset, input longint reference, input logic [31:0] updated,
+                            output logic old_value);
+    logic [31:0] value;
+
+    bench_random = next_state(bench_random);
+    reg_write(monitor_address(3), bench_random[31:0]);
+    reg_expect(monitor_address(3), 32'h0, "ITER_MONITOR[3] cleared with the block idle");
+    timed_replay(offset, reference, 1'b0, monitor_address(3), 32'h0, value);
+    old_value = (value === 32'h0);
+    if (value !== 32'h0 && value !== updated) begin
+      report($sformatf("ITER_MONITOR[3] read %0d cycles after the last beat: %h, neither 0 nor %h", offset, value,
+                       updated));
+    end
+    reg_expect(monitor_address(3), updated, "ITER_MONITOR[3] after a replayed codeword");
+  endtask
+
+  // Read of FAILED[3] in a replay; old_value is 1 when the read returned the count before the codeword
+  task automatic timed_counter_read(input longint offset, input longint reference, output logic old_value);
+    logic [31:0] value;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+
+    reg_read(ADDR_FAILED + 8'd12, count_before);
+    timed_replay(offset, reference, 1'b0, ADDR_FAILED + 8'd12, 32'h0, value);
+    reg_read(ADDR_FAILED + 8'd12, count_after);
+    if (count_after == count_before || (value !== count_before && value !== count_after)) begin
+      report($sformatf("FAILED[3] read %0d cycles after the last beat: %h, %h before the codeword and %h after it", offset,
+                       value, count_before, count_after));
+    end
+    old_value = (value === count_before);
+  endtask
+
+  // ITER_MONITOR against the BCH event of a codeword replayed with the block idle. A replay keeps the event's
+  // distance from the last beat taken, which a search with reads on single cycles finds: a read performed on the
+  // event's cycle returns the value before it, one a cycle later the value after it.
+  task automatic run_event_timing();
+    logic [3:0]  high_count;
+    logic [3:0]  low_count;
+    logic [31:0] updated;
+    logic [31:0] value;
+    int          channel;
+    longint      reference;
+    longint      low;
+    longint      high;
+    longint      middle;
+    longint      after_at;
+    logic        old_value;
+
+    load_case("workload");
+    ready_mode   = READY_ALWAYS;
+    compare_mode = COMPARE_SHAPE;
+    set_shape(3);
+    register_count(6, 0, 3 * BEATS_PER_CODEWORD, 2, 2, high_count, channel);
+    register_count(7, 0, 3 * BEATS_PER_CODEWORD, 1, 2, low_count, channel);
+    if (channel != 3 || high_count <= low_count) begin
+      fail("iterations/registers.hex: lines 6 and 7 must give channel 3 and a count above the replay's");
+    end
+    updated = {20'd0, low_count, 4'd0, low_count};
+
+    // PEAK held above the reference decode's LAST
+    replay(2);
+    reg_expect(monitor_address(3), {20'd0, high_count, 4'd0, high_count}, "ITER_MONITOR[3] at MAX_ITER 2");
+    replay(1);
+    reference = packet_first_cycle[packets_received - 1] - last_take_cycle;
+    reg_expect(monitor_address(3), {20'd0, high_count, 4'd0, low_count}, "ITER_MONITOR[3] after a lower count");
+
+    // Search between EVENT_SEARCH cycles before the first beat sent and the cycle before it
+    low  = reference - EVENT_SEARCH;
+    high = reference - 1;
+    timed_read(low, reference, updated, old_value);
+    if (!old_value) begin
+      report($sformatf("ITER_MONITOR[3] updated more than %0d cycles before the first beat sent", EVENT_SEARCH));
+      return;
+    end
+    after_at = reference;
+    while (low < high) begin
+      middle = (low + high + 1) / 2;
+      timed_read(middle, reference, updated, old_value);
+      if (old_value) begin
+        low = middle;
+      end else begin
+        high     = middle - 1;
+        after_at = middle;
+      end
+    end
+    if (after_at != low + 1) begin
+      timed_read(low + 1, reference, updated, old_value);
+      if (old_value) begin
+        report($sformatf("ITER_MONITOR[3] read %0d and %0d cycles after the last beat returned the old value", low,
+                         low + 1));
+      end
+    end
+    $display("NOTE ITER_MONITOR update on the clk_core edge %0d cycles after the last beat taken, %0d before the first beat sent",
+             low, reference - low);
+
+    // FAILED[3] takes the codeword's verdicts on the same edge
+    timed_counter_read(low, reference, old_value);
+    if (!old_value) begin
+      report("FAILED[3] read on the cycle of the ITER_MONITOR update returned the count after the codeword");
+    end
+    timed_counter_read(low + 1, reference, old_value);
+    if (old_value) begin
+      report("FAILED[3] read on the cycle after the ITER_MONITOR update returned the count before the codeword");
+    end
+
+    // Write on the update's cycle clears first, so both fields take the count
+    replay(2);
+    reg_expect(monitor_address(3), {20'd0, high_count, 4'd0, high_count}, "ITER_MONITOR[3] at MAX_ITER 2");
+    reg_write(ADDR_ITERATION, 32'h0000_0201);
+    timed_replay(low, reference, 1'b1, monitor_address(3), 32'hFFFF_FFFF, value);
+    reg_expect(monitor_address(3), updated, "ITER_MONITOR[3] after a write on the cycle of its update");
+
+    // Write a cycle later clears the update
+    timed_replay(low + 1, reference, 1'b1, monitor_address(3), 32'h0000_0000, value);
+    reg_expect(monitor_address(3), 32'h0, "ITER_MONITOR[3] after a write on the cycle after its update");
+  endtask
+
   // Form of a workload packet decoded with fewer iterations than the case
   task automatic set_shape(input int codeword);
     shape_beats     = packet_start[1];
@@ -1401,6 +1918,7 @@
     scan_in          = '0;
 
     core_cycle       = 0;
+    reg_cycle        = 0;
     progress_cycle   = 0;
     bench_errors     = 0;
     mismatches       = 0;
@@ -1457,6 +1975,10 @@
       "bch":           run_bch();
       "registers":     run_registers();
       "channel_reset": run_channel_reset();
+      "channels": begin
+        run_plain(15, 25);
+        run_noise_steps();
+      end
       default:         run_plain(15, 25);
     endcase
 
@@ -1464,6 +1986,7 @@
     if (packets_received == 0) begin
       report("no packet received");
     end
+    monitor_summary();
     print_summary();
     if (total_errors() == 0) begin
       $display("BENCH PASS");
