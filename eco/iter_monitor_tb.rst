.. ---------------------------------------------------------------------------
.. iter_monitor_tb.rst : testbench patch of the iteration-monitor ECO
.. ---------------------------------------------------------------------------

============================================
dtmb_fec iteration-monitor testbench patch
============================================

1. Patched bench
================

ITER_MONITOR[c] (address 0x40 + 4c) of the level dtmb_fec_eco2 is tested by
the testbench of the frozen design with ``eco/iter_monitor_tb.patch``
applied. ``make eco2_copies`` copies tb/ to build/eco2/tb and applies the
patch without offset or fuzz, beside the RTL patch in build/eco2/rtl. Only
dtmb_fec_tb.sv changes, and the four checker modules stay as they are.

The bench keeps its twelve runs and their plusargs, so
designs/dtmb_fec_eco2.json lists the runs of design.json, and every check of
the frozen bench still runs on the patched RTL. Each run also checks
ITER_MONITOR, as section 3 lists. The one change to an existing check is the
unmapped-address list of the registers run, where 0x50, the first word after
ITER_MONITOR[3], takes the place of 0x40.

The expected values come from the model. ``model/make_cases.py`` writes the
iterations of every decoded codeword of each case to
``tests/cases/iterations`` and adds the case noise_steps, whose noise changes
from codeword to codeword (tests/cases/README.rst, Table 2 and section 4).
``model/test_model.py`` decodes the committed beats again and fails when a
count is stale.


2. Expected values
==================

A codeword of n iterations on channel c sets LAST of ITER_MONITOR[c] to n and
PEAK to the larger of PEAK and n. The bench forms, from a cleared register,
the value of each register after every codeword of the run in packet order,
which is the order of decoding. A core reset, a clear and power-up start the
sequence again from 0.

A read during traffic cannot be placed on a given clk_core cycle, so it is
compared with a window of values. The read returns the value after k
codewords, where k is at least the number of packets whose first beat was
sent before reg_req rose, because a codeword updates the register before its
packet is sent, and at most the number of codewords whose last beat had been
taken when reg_ack rose. The read passes when it equals one of these values.
At the end of a case, with the stream drained and STATUS 0, each register is
read and must hold exactly the value after the case's last codeword.


3. Checks by run
================

Table 1 gives what each run checks besides the checks of the frozen bench.
"Windowed" means the rule of section 2 and "exact" a single expected value.

.. table:: Table 1. ITER_MONITOR checks by run

   ============== =============================================================================================
   Run            Added checks
   ============== =============================================================================================
   workload       ITER_MONITOR of each channel in turn during traffic (windowed), and each register at the
                  end (exact). Every codeword stops at the cap, so MAX_ITER 12 gives 12.
   rates          As workload, on decodable codewords of the three rates on the four channels.
   frames         As workload. The codeword at the cap on channel 3 gives 12 at MAX_ITER 12.
   bch            ITER_MONITOR[c] when the only packet of channel c starts, and each register at the end.
   core_reset     ITER_MONITOR[0] and [1] before the core reset against the codewords completed before it,
                  with the feed held at the reset point during the two reads, so the reset falls some 130
                  cycles later than in the frozen bench and still after 207 beats. All four read 0 after the
                  reset, following the frozen bench's three reads. Windowed reads and exact end values for the
                  codewords after the reset. ITER_MONITOR[0] reads 0 after the core reset in scan_mode.
   dropped_beat   As workload. The two dropped codewords are absent from the model's counts, so an update from
                  either would be seen.
   stream_reset   ITER_MONITOR[0] read while ts_tready is held low in mid-packet, the 40-cycle hold lasting
                  until the read ends. After the core reset the first access, in the first clk_reg cycle, is a
                  read of ITER_MONITOR[0], which must be 0. The frozen bench's ITERATION read follows it. The
                  other three registers read 0, and the replay of three codewords is checked as in workload.
   reg_reset      ITER_MONITOR after each of the three register-port resets during traffic (windowed), and
                  exactly after the traffic. A register-port reset alone leaves all four. A clear of
                  ITER_MONITOR[1] dropped by a register-port reset leaves either the old value or 0, and
                  ITER_MONITOR[0] unchanged. ITER_MONITOR[0] reads 0 after the core reset that the write to
                  CONTROL waits for.
   backpressure   With the buffer full, the decoder idle and ts_tready held low, each register holds its value
                  after the ten decoded codewords (channels 2 and 3: LAST 1 and PEAK 2). Exact at the end.
   channels       The channels case as in workload, where ITER_MONITOR[2] of the disabled channel stays 0 and
                  the discarded codewords of channel 3 give no update. Then the noise_steps case: the counters
                  and ITER_MONITOR are cleared by writes, MAX_ITER 15 makes the codeword at the cap give 12,
                  every read is windowed, and the value of every channel after each of its codewords must have
                  been read at least once, so PEAK is seen to rise and hold while LAST falls.
   registers      Reset values. 0x50 unmapped. After each codeword of the MAX_ITER sweep, exact: MAX_ITER 0, 1,
                  2 and 3 give 1, 1, 2 and 3 iterations. A codeword discarded for its reserved rate leaves
                  ITER_MONITOR[0]. While every ITER_MONITOR is not 0, the words one address bit away from it
                  (0x50 to 0x6C and 0xC0 to 0xCC) read 0 and ignore writes, and writes to ID, CONTROL,
                  ITERATION and STATUS leave it. ITER_MONITOR is read through byte addresses 0x40, 0x45, 0x4A
                  and 0x4F. A write clears each ITER_MONITOR and leaves the other registers and counters.
                  MIN_ITER 1 and 12 give 2 and 4 iterations. The timed cases of section 4.
   channel_reset  The first access after the core reset reads ITER_MONITOR[1] as 0, because the codeword in
                  decoding at the reset gives no update. At the end channel 0 holds LAST 2 and PEAK 2 and
                  channel 1 LAST 1 and PEAK 2.
   ============== =============================================================================================

MAX_ITER 0 and 1 are covered by the registers run, 12 by the workload, frames
and bch runs, and 15 by the noise_steps part of the channels run.


4. Update timing
================

4.1 Replayed codeword
---------------------

The registers run replays workload codeword 3 (channel 3, rate 0.4, at the
cap) alone at MAX_ITER 1, with the decoder, the hard-decision buffer and the
output stage idle and ts_tready high. Its beats are offered on consecutive
cycles, so the last beat is taken 58 cycles after beat 0. Every replay then
decodes alike, and its BCH event, on which CORRECTED[3], FAILED[3] and
ITER_MONITOR[3] change, keeps its distance from the last beat taken. Each
replay checks this at the ports, because its first stream beat must leave
the same number of cycles after its last input beat as in a reference decode.

4.2 Placing an access on one cycle
----------------------------------

Table 2 gives the path of an access from reg_req to the clk_core edge on
which it is performed. A read returns the value held before that edge, and
a write takes effect on it.

.. table:: Table 2. Register access latency

   =======================================  ============================================
   Step                                     Edge
   =======================================  ============================================
   reg_req and the access fields driven     1 ns after clk_reg edge R
   port register samples reg_req            clk_reg edge R + 1
   request raised towards clk_core          clk_reg edge R + 2 (the crossing edge)
   two-flop synchronizer                    first and second clk_core edge after R + 2
   access fields sampled                    third clk_core edge after R + 2
   access performed                         fourth clk_core edge after R + 2
   =======================================  ============================================

The bench computes the clock edges from its clock generators in whole
picoseconds (clk_core edge k at 454 + 909k ps, clk_reg edge m at
8300 + 10,000m ps). For a replay with an access d cycles after the last
beat, it takes the first clk_reg edge R that leaves time for the codeword and
whose crossing edge does not coincide with a clk_core edge, computes the edge
P on which the access is performed, and offers beat 0 so that the last beat
is taken on edge P - d. The count of clk_core edges seen at the crossing edge
and the cycle of the last beat taken are compared with the plan in every
replay.

4.3 Search and the timed cases
------------------------------

Each search step clears ITER_MONITOR[3] with the block idle, reads it back
as 0, and replays the codeword with a read at distance d. A read on the edge
of the update returns 0, and a later one returns 0x101 (LAST 1, PEAK 1). A
binary search over d, from 64 cycles before the first beat sent to the cycle
before it, ends at the distance L where a read returned 0 and a read at
L + 1 returned 0x101. The bench then replays with timed reads of FAILED[3],
which must return the old count at L and the new count at L + 1, so the
counters take the verdicts on the same edge. In the runs of section 5 the
update falls on the edge 2,842 cycles after the last beat taken, 6 cycles
before the first beat sent.

The write and the update in one cycle follow. A replay at MAX_ITER 2 sets
ITER_MONITOR[3] to 0x202, and a replay at MAX_ITER 1 with a write performed
at distance L must leave 0x101. An update without the clear would leave
PEAK 2 (0x201), and a clear after the update would leave 0. A last replay
with a write at L + 1 must leave 0. Coverage shows the branch of reg_file
for a write and an update in one cycle reached.

Every replay updates ITER_MONITOR[3] with the output stage idle, six cycles
before its packet is offered, and every search step clears the register with
the decoder, the BCH unit and the output stage idle. A register on the
output stage's gated clock misses the update, and one on the BCH unit's
gated clock misses the clear. Both fail the bench, and Table 4 gives the
first check that each fails.


5. Results
==========

The figures below were taken on commit 4b4dd6a with this patch, its model
changes and its cases in the work tree. The sign-off runs are
``signoff run signoff/dtmb_fec_eco2.toml --only CHECKS``, and Table 3 gives
them with the other runs.

.. table:: Table 3. Runs of the patched bench

   ====================================  ==============================================================
   Run                                   Result
   ====================================  ==============================================================
   sign-off, design and bench            design 14 of 14 items, bench 17 of 17 items, 12 of 12 runs
                                         BENCH PASS in 22.8 s together (limit 40 s) on a loaded
                                         machine, bench_cycles_per_codeword 33,942 as before
   sign-off, coverage                    lines 100 % (2,411), branches 100 % (1,645); the branch for a
                                         write and an update in one cycle is taken once
   sign-off, mutants                     27 of 30 over all modules and 18 of 20 in control logic
                                         caught (one of each proved equivalent); the five survivors
                                         are those of the frozen bench (testbench description,
                                         Table 3)
   four-state simulator, twelve runs     12 BENCH PASS, no assertion failed
   Verilator with --assert, twelve runs  12 BENCH PASS, no assertion failed
   model/test_model.py                   18 of 18 checks passed
   ====================================  ==============================================================

No mutant of the sign-off draw falls in the lines that the RTL patch adds,
and neither does one of a second draw (``--seed 2``). The patched lines were
therefore changed by hand in copies of the patched RTL, outside the
repository, and the twelve runs were repeated in the four-state simulator on
each copy. A copy counts as caught when a run ends without BENCH PASS, so the
assertions of the RTL patch play no part. Table 4 gives the changes and the
first run that failed on each. Every change was caught.

.. table:: Table 4. Changes to the patched RTL

   ===============================================================  =============  ============================
   Change                                                           First failure  Check
   ===============================================================  =============  ============================
   ITER_MONITOR clocked by the output stage's gated clock           workload       read during traffic
   ITER_MONITOR clocked by the BCH unit's gated clock               channels       clear with the block idle
   write and update in one cycle give the update alone              registers      write on the update's cycle
   write and update in one cycle give the clear alone               registers      write on the update's cycle
   write and update in one cycle keep PEAK                          registers      write on the update's cycle
   update one cycle after CORRECTED and FAILED                      registers      FAILED[3] timed read
   write decode stuck at 0                                          channels       clear before noise_steps
   write decode without reg_we                                      workload       read during traffic
   write decode at the next word                                    reg_reset      clear of another register
   write decode blind to address bit 4, 5, 6 or 7                   registers      ITER_MONITOR after writes
                                                                                   beside it
   update stuck at 0, on the wrong channel or on every channel      workload       read during traffic
   update without a write ignored                                   workload       read during traffic
   PEAK compare inverted                                            workload       read during traffic
   PEAK always takes the count                                      backpressure   buffer full
   clear branch stuck at 0                                          channels       clear before noise_steps
   clear leaves LAST                                                reg_reset      dropped clear
   no reset of ITER_MONITOR                                         workload       read during traffic
   LAST and PEAK swapped in the read data of ITER_MONITOR[2]        backpressure   buffer full
   ITER_MONITOR[3] read at 0x5C instead of 0x4C                     workload       read during traffic
   bit 4 of the read data of ITER_MONITOR[1] stuck at 1             workload       read during traffic
   done_iterations replaced by 12 at the register file              rates          read during traffic
   ITER_MONITOR also reset by the register-port reset               reg_reset      after a port reset
   ===============================================================  =============  ============================

Both assertions of the RTL patch were seen to fire in the four-state
simulator and in Verilator with ``--assert``: the write-and-update assertion
on the copy whose write and update in one cycle give the clear alone, and the
spacing assertion on a copy of dtmb_fec whose pending flag ignores the BCH
event. test_model.py was seen to fail on a changed count in
iterations/rates.hex and in iterations/registers.hex.
