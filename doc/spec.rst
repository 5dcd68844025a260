========================
dtmb_fec specification
========================

dtmb_fec is the forward-error-correction back end of one group of four DTMB
channels in a 32-channel headend receiver. It takes channel LLRs one block
column per beat, decodes the 7,488-bit LDPC codes of rates 0.4, 0.6 and 0.8
with a layered offset min-sum decoder, checks and corrects every BCH(762,752)
codeword, removes the energy-dispersal scrambling and sends the
transport-stream bytes on a 128-bit AXI4-Stream. The 288-bit DRAM write bus of
the neighbouring demapper cluster passes through the block from the south edge
to the north edge. The chip carries eight instances.

The block is one flat level on ASAP7 at 1.1 GHz, with about 50,000 instances
and ten single-port SRAM macros. Against that first estimate, synthesis gave
82,766 cells at 64 lanes (run place_01). At the chosen LANES = 43 the planned
count is corrected to 61,047 cells after synthesis (run place_02), and the
routed netlist holds 76,147 standard cells (run final_01). A partition
boundary would cut the 889-bit
posterior bus between the macros, the rotator and the lanes, so the block is
not split. Ports, registers and the behaviour seen at them are given in the
dtmb_fec interface document, and this specification does not repeat them.

A faster grade of the block, dtmb_fec_1g25, runs clk_core at 1.25 GHz with
the same die and pins. Section 16 gives what it changes.


1. Design
=========

Table 1 lists the units in the order of the data flow.

.. list-table:: Table 1. Units
   :header-rows: 1
   :widths: 20 24 14 42

   * - Unit
     - Module
     - Clock
     - Content
   * - Ingest
     - llr_ingest
     - clk_core
     - 635-bit input register, beat counter, hunting, write to the posterior
       memory
   * - Channel context
     - channel_context
     - clk_core
     - position-valid flag, constellation and group index per channel,
       codeword descriptor
   * - Posterior memory
     - posterior_mem
     - clk_core
     - PM0 to PM3, read and write registers beside the pins, write-data
       select
   * - Rotator
     - cyclic_rotator
     - clk_core
     - 889-bit 127-way rotator, seven mux levels in two register stages
   * - Lane array
     - lane_array, check_lane
     - clk_core
     - LANES offset min-sum check-node lanes
   * - Check memory
     - check_mem
     - clk_core
     - CM0 to CM3, one packed record per layer pass
   * - Layer scheduler
     - layer_scheduler
     - clk_core
     - schedule ROM per rate, pending-column scoreboard, iteration and stop
       control
   * - BCH unit
     - bch_syndrome, bch_log
     - clk_core
     - natural-order rotator, partial syndromes, accumulators, discrete-log
       table
   * - Hard-decision buffer
     - hd_buffer
     - clk_core
     - HD0 and HD1, ring of codeword slots and their descriptors
   * - Output stage
     - ts_output
     - clk_core
     - correction, descrambler, byte packer, AXI4-Stream master
   * - Register port
     - reg_port, reg_file
     - clk_reg, clk_core
     - port registers and handshake in clk_reg, registers and counters in
       clk_core
   * - Pass-through
     - pass_pipe
     - clk_fab
     - two 288-bit register stages without reset

The decoder (module ldpc_decoder) holds the posterior memory, the rotator, the
lane array, the check memory and the layer scheduler. A codeword is loaded
column by column while the decoder is idle, decoded, and its final hard
decisions wait in a slot of the hard-decision buffer until the output stage
sends them. The ingest accepts a codeword only when the decoder is free, so
each codeword arrives as 59 consecutive beats of one channel and the
demapper's DRAM holds the others.


2. Codes
========

2.1 LDPC codes
--------------

The three codes share 59 block columns of 127 bits (7,493 bits). The first
five positions of the first parity column are punctured, which leaves the
7,488 transmitted bits. Table 2 gives the dimensions.

.. table:: Table 2. LDPC codes

   ===== ======== ===================== ============= =============== ================
   Rate  llr_rate Information columns K Layers L      Parity columns  BCH codewords nb
   ===== ======== ===================== ============= =============== ================
   0.4   0        24                    35            35              4
   0.6   1        36                    23            23              6
   0.8   2        48                    11            11              8
   ===== ======== ===================== ============= =============== ================

Each code is a base matrix of 127 x 127 circulants. A circulant with shift s at
(layer, column) makes row r of the layer check position (r + s) mod 127 of the
column. No two circulants of one layer share a column.

The parity-check matrices are the project's own construction with the
standard's dimensions, because the standard's matrices are not available. Each
rate has at most 300 nonzero circulants and at most 32 per block row. The
parity part is a dual-diagonal staircase on the parity columns, with the first
parity column of weight 3, so the model can encode. The generator writes the
matrices into the schedule ROM, and the RTL sees them only there. The
standard's matrices replace them through that ROM alone, without a change of
structure.

2.2 BCH code
------------

The BCH(762,752) code is shortened from the primitive BCH(1023,1013) code with
generator g(x) = x^10 + x^3 + 1. GF(2^10) is built on the same polynomial, and
alpha is a root of it. BCH codeword b (b = 0 to nb-1) of an LDPC codeword is
information columns 6b to 6b+5, that is 762 bits c_0 to c_761 with c_j =
codeword bit 762b + j. Bits c_0 to c_751 are data and c_752 to c_761 parity.
The code is systematic, and c_j is the coefficient of x^(761-j), so the data
come first, highest degree first. The syndrome is S = sum over j of c_j
alpha^(761-j).

Column k (0 to 5) of a BCH codeword contributes the partial syndrome sum over
i of bit_i alpha^(126-i), for positions i = 0 to 126, multiplied by
alpha^(635-127k). The accumulators add these products, so the order in which
the columns arrive does not matter. This is the parallel syndrome calculation
of Code Implementation, section Syndrome Calculation.

2.3 Descrambler and frame indices
---------------------------------

The descrambler is the PRBS 1 + x^14 + x^15. Its register r1 to r15 is loaded
with 1, 0, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0 (r1 first) at every signal
frame start. Each step forms p = r14 XOR r15, outputs p, shifts r15 <- r14 to
r2 <- r1 and loads r1 <- p. A data bit leaves as c_j XOR p, for the 752 data
bits of each BCH codeword in order. Parity bits do not step the PRBS. The PRBS
runs on across the BCH codewords of one frame.

Every frame start falls on a BCH codeword boundary. The scrambler index x of a
BCH codeword (0 to 23) counts the BCH codewords since its frame start, and the
state at index x is the state after 752x steps. The output stage takes it
from a table of 24 constant 15-bit states.

A frame group holds G codewords (interface document, section 2.1), and the
channel context gives each codeword its index k in the group. Table 3 gives,
for each codeword, the scrambler index of its BCH codeword 0 and the BCH
codeword at which a new frame starts inside it. It holds when every codeword
of the group has the same code rate (interface document, section 2.3).

.. table:: Table 3. Frame layout

   ========= ==== =========== =================== ==========================
   Constel.  G    k           Start index         New frame at BCH codeword
   ========= ==== =========== =================== ==========================
   4QAM-NR   1    0           0                   nb/2
   4QAM      1    0           0                   none
   16QAM     2    0, 1        k nb                none
   32QAM     5    0           0                   none
   32QAM     5    1           nb                  none
   32QAM     5    2           2 nb                nb/2
   32QAM     5    3           nb/2                none
   32QAM     5    4           nb/2 + nb           none
   64QAM     3    0, 1, 2     k nb                none
   ========= ==== =========== =================== ==========================

BCH codeword b uses scrambler index b - r when a new frame starts at BCH
codeword r and b >= r, and start + b otherwise. The largest index is 23, in the
third codeword of a 64QAM frame at rate 0.8.


3. Decoding
===========

3.1 Arithmetic
--------------

Posteriors P are 7-bit two's complement and saturate to -63 to +63. The
initial P is the 5-bit channel LLR, sign-extended (-16 to +15). Messages R are
sign and magnitude with a 4-bit magnitude (0 to 15). The hard decision HD(x) is
1 when x < 0 and 0 otherwise. sat7 denotes saturation to -63 to +63.

The decoder uses layered offset min-sum with OFFSET = 1, in the manner of Code
Implementation, sections Check Node Operations and Fixed-Point
Considerations. Every iteration processes layers 0 to L-1 in order. All rows
of a layer are updated from the same layer-start state. Passes of one layer
touch disjoint bits, so the split into passes never changes a result. For each
row, with its edges e numbered 0 to d-1 in the schedule order of the layer, the
steps are as follows:

1. Q_e = sat7(P_e - R_old_e), with R_old = 0 in the first iteration.
2. m_e = min(abs(Q_e), 15) and s_e = HD(Q_e).
3. min1 is the smallest m_e, idx the lowest e that reaches it, and min2 the
   smallest m_e over e other than idx.
4. stot is the XOR of all s_e.
5. R_new_e has the sign stot XOR s_e and the magnitude max(min2 - OFFSET, 0)
   for e = idx, max(min1 - OFFSET, 0) otherwise. A magnitude of 0 carries no
   sign.
6. P_new_e = sat7(Q_e + R_new_e).

The parity of a row for the stop rule is the XOR over e of HD(P_e) as read in
sweep A, before the update. The row holds when that parity is 0. A hard
decision has changed when HD(P_new_e) differs from HD(P_e).

3.2 Stop rule
-------------

The stop rule is evaluated after each iteration i, counted from 1. It follows
Code Implementation, section Early Termination, and uses the conditions given
below:

* ldpc_ok(i) holds when every row of every layer held in iteration i and no
  hard decision changed in iteration i.
* bch_zero(i) holds when every BCH syndrome of the information columns, as they
  stand after iteration i, is 0.
* unsat(i) is the number of rows, over all layers, that did not hold in
  iteration i.

Decoding stops when ldpc_ok(i) holds, or when bch_zero(i) holds and i >=
MIN_ITER, or when i = MAX_ITER. MAX_ITER and MIN_ITER are the register values
sampled at beat 0 of the codeword (interface document, section 2.5). The
hard decisions and unsat of the last iteration are kept for the BCH verdicts.

3.3 BCH verdict
---------------

Each BCH codeword gets a verdict at the stop, from its syndrome S and the unsat
of the last iteration. The first rule below that applies is taken:

1. S = 0 gives good.
2. unsat > T_rate gives failed. T_rate = (K/6) Wmax, where Wmax is the largest
   column weight among the rate's information columns. One error in each BCH
   codeword and none elsewhere makes at most T_rate rows fail, so a larger
   count shows more errors than the BCH code can correct. T_rate is a
   generated constant of 40, 48 and 48 at rates 0.4, 0.6 and 0.8.
3. Otherwise n = log_alpha(S) (0 to 1022). n <= 761 gives corrected, and bit
   c_j with j = 761 - n is inverted. With j < 752 a data bit changes, else
   only a parity bit.
4. n >= 762 gives failed, because the error lies outside the shortened code.

A single error is located by the discrete logarithm, with no locator search.
A random nonzero syndrome points inside the 762 positions 74 % of the time,
which is why rule 2 is needed. The paper on a high-throughput, low-complexity
BCH decoder for NAND flash memory notes the out-of-range location of a
shortened code in its introduction. The discrete-log table (1,024 x 10 bits)
is generated RTL.


4. Decoder schedule and pipeline
================================

A layer is processed in P passes of LANES lanes, P = ceil(127 / LANES). Lane i
of pass p serves row LANES p + i. Each pass has two sweeps over the layer's
nonzero circulants. Sweep A reads each block column, rotates it, forms Q and
updates the two minima, the index and the signs. Sweep B starts when the
minima are final, reads each column again, adds R_new to Q and writes the
column back. Reads and writes alternate on the single port of the posterior
macros, three accesses per circulant, which is the required rate of one
nonzero circulant per three cycles per lane pass. The next pass's sweep A
issues its first read after sweep B has issued its last one, and its reads
fill the free port slots between the last writes.

A lane serves one row at a time. It holds that row's old and new compressed
message (two 4-bit minima, a 5-bit index, the total sign and up to 32 edge
signs), and the next row's old message is fetched from the check memory into a
staging register during sweep B. The two-minimum update is a one-cycle loop of
about eight gates inside one lane.

Columns are stored in relative rotation. A column is written back in the
rotation in which it was read, and a 7-bit rotation per column (59 registers)
is kept, so one rotator serves both sweeps and the write-back needs no second
shifter. Hard decisions are turned back to natural order by a 127-bit, 1-bit
wide rotator in the BCH unit.

Every column of a pass is marked pending when the pass is issued, and each
mark is cleared by that column's write. A read waits while its column is
pending. The one exception is a sweep-A read of a later pass of the same
layer, which may pass the pending writes of earlier passes because those
change other bits of the word and sweep B reads the word again. The schedule
generator orders each layer's circulants so that columns written late by the
previous layer are read late. The model checks this rule cycle by cycle for
every rate.

Table 4 gives the pipeline of one block column. The read-to-write latency is
at most 9 cycles. The stages below use 7, and the wait of 9 cycles at each
layer boundary in the cycle budget of section 5 rests on the limit of 9.

.. table:: Table 4. Column pipeline

   ===== ===========================================================================
   Cycle Stage
   ===== ===========================================================================
   1     address and enable at PM0 to PM3
   2     read data registered beside the macro pins
   3     rotator levels for shifts 64, 32, 16 and 8, registered
   4     rotator levels for shifts 4, 2 and 1, registered at the lane inputs
   5     lane arithmetic (sweep A minimum update, sweep B addition with saturation)
   6     updated positions merged into the word
   7     write data registered beside the macro pins, write
   ===== ===========================================================================

Each information column's final hard decisions of an iteration go to the BCH
unit once, at its last write in that iteration (a schedule flag). At the end
of each iteration the decoder waits for the BCH unit's bch_zero verdict before
it starts the next iteration or ends. Table 5 gives the decoder's own
interface to the rest of the block. Every signal is in clk_core, and rst is
the synchronous active-high reset from the core's reset synchronizer.

.. list-table:: Table 5. Decoder interface
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - clk, rst, scan_en
     - in
     - 1
     - clock, synchronous reset, clock-gate test enable
   * - load_ready
     - out
     - 1
     - decoder idle, the load port may be written
   * - load_valid, load_column
     - in
     - 1, 6
     - write one column (0 to 58)
   * - load_word
     - in
     - 889
     - 127 posteriors, word[7p+6:7p] = position p, sign-extended and punctured
   * - start, start_rate, start_max_iter, start_min_iter
     - in
     - 1, 2, 4, 4
     - pulse when load_ready, decoding the loaded codeword with MAX_ITER
       already limited to 1 to 12
   * - busy
     - out
     - 1
     - decoding
   * - hd_valid, hd_column, hd_bits, hd_rotation
     - out
     - 1, 6, 127, 7
     - final hard decisions of one information column in this iteration,
       hd_bits[s] = natural position (s + hd_rotation) mod 127
   * - iter_end
     - out
     - 1
     - pulse after the iteration's last hd_valid
   * - bch_valid, bch_zero
     - in
     - 1, 1
     - verdict for the iteration that just ended
   * - done, done_iterations, done_ldpc_ok, done_unsat
     - out
     - 1, 4, 1, 13
     - pulse after the last bch_valid, with the iterations run, ldpc_ok and
       unsat of the last iteration

A load that the ingest drops part-way is never started, and the next load
overwrites it. The BCH unit turns each column to natural order, forms its
partial syndrome, writes the column into the codeword's hard-decision slot and
adds the syndrome to the accumulator of its BCH codeword. At done it forms the
verdicts, which the slot's descriptor keeps with the channel, the rate and the
frame layout. The output stage reads a slot's columns in order, inverts the
corrected bit, descrambles and packs the bytes.


5. Throughput and lane count
============================

The throughput case is four 64QAM channels with PN420 frames and every
codeword at the cap of 12 iterations. A PN420 frame of 4,200 symbols at 7.56
Msymbol/s lasts 555.6 us, which gives 1,800 frames and 5,400 codewords per
second per channel and 21,600 for four channels, or about 50,900 clk_core
cycles per codeword. The specification's limit is 50,000 cycles per codeword.

The cycle budget of one iteration is 3 P E + 5 P L + 9 L, with E the nonzero
circulants of the rate (at most 300). The first term is the three port
accesses per circulant and pass, the second a turnaround of 5 cycles between
sweep A and sweep B of every pass, and the third a wait of 9 cycles at every
layer boundary. A codeword at the cap adds 120 cycles to 12 iterations for the
59-beat load and the waits for the BCH verdict. Table 6 gives the budget for
each rate and lane count.

.. table:: Table 6. Cycle budget at 300 circulants and 12 iterations

   ===== ====== ======= ====================== ========================
   Rate  LANES  Passes  Cycles per iteration   Cycles per codeword
   ===== ====== ======= ====================== ========================
   0.4   43     3       3,540                  42,600
   0.4   64     2       2,465                  29,700
   0.4   127    1       1,390                  16,800
   0.6   43     3       3,252                  39,144
   0.6   64     2       2,237                  26,964
   0.6   127    1       1,222                  14,784
   0.8   43     3       2,964                  35,688
   0.8   64     2       2,009                  24,228
   0.8   127    1       1,054                  12,768
   ===== ====== ======= ====================== ========================

Rate 0.4 is the worst case at every lane count. At 64 lanes it leaves 20,300
cycles (41 %) below the limit, and at 43 lanes 7,400 cycles (15 %). The
turnaround and the layer wait are budgets for the RTL. At 43 lanes the model's
cycle-level schedule check gives 2,820, 2,779 and 2,743 cycles per iteration at
rates 0.4, 0.6 and 0.8, and the workload run of the testbench measures 33,942
cycles per codeword at rate 0.4 and the cap (run place_02), 32 % below the
limit.

LANES is 43, 64 or 127, because a value between these needs as many passes as
the next larger one of them and leaves lanes idle in the last pass. Of the
values that meet the throughput limit and fit the check memory (section 6),
LANES is set after the first synthesis to the one whose instance count is
nearest 50,000, and it is fixed in dtmb_fec_pkg. The first synthesis, at 64
lanes, gave 82,766 cells (run place_01). The lane array scales with LANES
and the rest of the block hardly changes, so 43 lanes give the count nearest
50,000, and LANES is 43 (three passes). Synthesis at 43 lanes gives 61,047 cells (run place_02). Table 7
gives the estimate at 64 lanes beside both syntheses, all before scan
insertion, clock-tree and repair buffers.

.. table:: Table 7. Instances by unit

   ================================ ========== ============ ============
   Unit                             Estimate,  Synthesis,   Synthesis,
                                    64 lanes   64 lanes     43 lanes
   ================================ ========== ============ ============
   Lane array                       24,000     51,543       28,121
   Rotator and its registers        8,000      4,511        5,503
   Posterior memory interface       3,600      3,922        3,619
   BCH unit                         4,500      4,172        4,336
   Layer scheduler                  3,000      5,126        4,948
   Output stage                     2,500      4,797        4,883
   Hard-decision buffer             1,800      632          642
   Ingest and channel context       1,500      946          968
   Check memory interface           1,500      3,354        3,403
   Register port and file           1,500      1,945        1,960
   Pass-through                     650        864          864
   Decoder top, clock gates, resets            954          1,800
   Total                            52,550     82,766       61,047
   ================================ ========== ============ ============

A lane holds 177 flip-flops (the staged and the old record of 46 bits each,
32 edge signs and its pipeline registers), which is most of the difference
from the estimate.


6. Memories
===========

Table 8 lists the macros. All are single-port ASAP7 fakeram macros with a
typical view only, so every timing figure that rests on them is an estimate.
Read data appears 218 ps after the clock edge in that view, with 50 ps setup
and hold at the pins.

.. table:: Table 8. Memories

   =========== ================ ============= ============== ======================================================
   Name        Macro            Wrapper       Words x bits   Content
   =========== ================ ============= ============== ======================================================
   PM0 to PM3  fakeram7_64x256  sram_64x256   64 x 1,024     one block column per word, 127 x 7 bits, 59 words used
   CM0 to CM3  fakeram_256x128  sram_256x128  256 x 512      compressed messages and edge signs, one record per pass
   HD0, HD1    fakeram_256x128  sram_256x128  512 x 128      one information column (127 bits) per word
   =========== ================ ============= ============== ======================================================

Each macro sits behind the wrapper of its type. The kit's model of
fakeram7_64x256 is empty, and its model of fakeram_256x128 ORs writes and
returns unknown reads while ce_in is low, so the project writes its own
simulation models of both.

The check memory stores one record per layer pass. A record is 14 + d planes of
LANES bits (two minima, the index, the total sign and one sign plane per edge,
with d the row weight), packed densely into ceil(LANES (14 + d) / 512)
consecutive words, so every plane has a fixed bit offset whatever d is. A rate
uses L P records. Table 9 gives the words for the row weights of the present
matrices (8 and 9, 13 and 14, 27 and 28). Every rate fits in 256 words at every
lane count. The model's check-memory word count checks this for any matrices
that the generator writes, and fails above 256.

.. table:: Table 9. Check-memory words

   ===== ============ ========= ========= ==========
   Rate  Row weights  43 lanes  64 lanes  127 lanes
   ===== ============ ========= ========= ==========
   0.4   8, 9         210       210       210
   0.6   13, 14       207       184       161
   0.8   27, 28       132       132       121
   ===== ============ ========= ========= ==========

The hard-decision buffer is a ring of codeword slots of K words (24, 36 or 48)
over the 512 words of HD0 and HD1. At most ten slots are held, so it holds ten
rate-0.8 codewords (480 words), and ten slots of any rates always fit. A slot
is taken at beat 0 of a codeword that is loaded, before decoding starts, so a
full buffer holds the ingest and never the decoder. The slot is released when
the last beat of its packet has been transferred. The ten slots cover the time
in which the stream mux serves the other instances.


7. Clocks, resets and modes
===========================

Table 10 lists the clocks. The three are asynchronous to each other, and each
may run at any frequency up to its functional-mode one, in any ratio to the
others.

.. table:: Table 10. Clocks

   ========= ==================== ========== =============================================
   Clock     Functional mode      Shift mode Domain
   ========= ==================== ========== =============================================
   clk_core  1.1 GHz, 909 ps      10 ns      decoder, ingest, output, register file
   clk_fab   800 MHz, 1.25 ns     10 ns      pass-through
   clk_reg   100 MHz, 10 ns       10 ns      register port and handshake
   ========= ==================== ========== =============================================

Setup is met at the SS corner (0.63 V, 100 C) and hold at SS and FF, with
5 % OCV, a setup uncertainty of 25 ps and a hold uncertainty of 8 ps. Paths
that cross between clocks, and paths from the asynchronous reset inputs, are
held to a maximum delay of one clk_core period.

Each reset input has a reset synchronizer (reset_sync) in its domain. It has
two asynchronous-reset flip-flops, which assert at once and release on the
clock, followed by two ordinary flip-flops. The output of the second ordinary
flip-flop is the domain's synchronous active-high reset, and everything else
uses it. The ingest's ready register, which drives llr_ready, is also cleared
from the first ordinary flip-flop (section 20), so that llr_ready is already
low at the first edge at which the core's reset is asserted. Assertion and
release therefore both reach the logic on a clock edge,
so no flip-flop resets a cycle apart from the others and clock-gate enables
change only on the clock. In scan_mode a mux after the last flip-flop takes
the reset from the reset input instead. Every other flip-flop uses its
domain's reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. The three synchronizers are rst_core_n into clk_core,
rst_reg_n into clk_reg and rst_reg_n into clk_core. The pass-through has no
reset, because a cleared stage would drop the demapper's first writes after a
reset.

Clock gates are ICGx1 cells behind the clock_gate wrapper, with the test enable
tied to scan_en. Every clock gate is enabled while its domain's synchronized
reset is asserted, so gated flip-flops see clock edges during reset. The lane
array, the rotator, the check-memory interface, the BCH unit and the output
stage are gated when idle.

Every register-port input is captured and reg_ack and reg_rdata are driven
by clk_reg registers, so the port is timed against clk_reg alone. The request crosses to
clk_core and the acknowledge back through two-flip-flop synchronizers
(sync_2ff). Address, write data and read data cross without synchronizers,
because the handshake holds them stable in their registers from before the
synchronized request or acknowledge is seen until after it is answered. The
core side of the crossing (request synchronizer, access state, acknowledge and
read-data registers) is reset by rst_reg_n synchronized into clk_core, not by
the core reset. It starts no access while the core is in reset. A core reset
therefore neither cuts an access short nor repeats it, and an access that
waits during a core reset completes after it.

The block has two modes. In func, scan_en and scan_mode are 0. In shift,
scan_mode is 1, every clock runs at 10 ns and scan_en is left free, so that
the shift mode's constraints time it against its 4 ns budget on the
scan-enable tree and the clock gates' test enables, and time the capture
paths too. The four-state reset simulation checks
that no control output is unknown after reset.


8. Port timing
==============

The port budgets count from the mean clock arrival at the registers, with a
minimum outside delay of 0. Table 11 gives, for each interface, the time left
inside the block (period minus budget minus the 25 ps setup uncertainty) and
where its port registers stand. That time covers the clock-to-output or setup
time of the register, the wire to the pin, the OCV derating and the register's
clock arrival against the mean.

.. table:: Table 11. Port registers against the budgets

   ================= ======== ======== =========== ================================================
   Interface         Period   Budget   Left inside Port registers
   ================= ======== ======== =========== ================================================
   LLR ingest        909 ps   360 ps   524 ps      input register and llr_ready beside the west pins
   Stream            909 ps   410 ps   474 ps      output register of the output stage at the east pins
   Registers         10 ns    4 ns     5,975 ps    clk_reg port registers at the east pins
   Pass-through in   1,250 ps 650 ps   575 ps      stage 1 in the rows south of PM0
   Pass-through out  1,250 ps 650 ps   575 ps      stage 2 in the rows north of PM3
   Scan, shift mode  10 ns    4 ns     5,975 ps    first and last flip-flop of each chain
   ================= ======== ======== =========== ================================================

Every port register stands within the row region next to its pins, so the
wire is short. The kit's layer RC gives an Elmore delay of about 5 ps for 50 um
of M4, small against each figure in the table. The tightest case is the
stream output, whose 474 ps hold the clock-to-output time, the pin wire and
the derating. Hold at the inputs, with 0 outside delay, is met by
buffers where a port register's clock arrives later than the mean. Sign-off
measures the port budgets and the skew at the port registers.

The pass-through path between its two stages runs over the PM column, where no
cell can stand, so it is one unbuffered wire of about 200 um. The kit's layer
RC gives an Elmore delay of about 37 ps on M7 and 66 ps on M5 for that length,
and about 39 ps and 73 ps with the kit update's capacitance. That is small
against the 1,250 ps period.


9. Floorplan
============

9.1 Outline
-----------

The outline comes from 48 % utilization, counting the standard cells after
scan insertion plus the macros over the core area, with an aspect ratio of at
most 1.3. It is fixed at RTL freeze. The macros cover 14,651 um2 (four
fakeram7_64x256 of 33.25 um x 46.8 um and six fakeram_256x128 of 16.72 um x
84 um). Synthesis at 43 lanes gives 8,764 um2 of cells, and its 17,888
flip-flops grow by 0.0729 um2 each as scan flip-flops, so the cells cover
10,068 um2 after scan insertion (run place_02). The core is therefore
(10,068 + 14,651) / 0.48 = 51,498 um2. The outline is a core of 235.872 um x
218.160 um (51,458 um2, 48.0 %, aspect 1.08) inside a die of 240.192 um x
222.480 um. Widths are multiples of 0.432 um and heights of 2.16 um, so that
the rows, the rails and the macros' M4 pins stay in step.

The core height must hold the PM column (187.2 um) and the two pass-through
stages. A stage of 288 scan flip-flops of 0.36 um2 needs about 105 um2, or
about 6 um of rows across the 33.25 um of the column at half density, and a
height of 218 um leaves about 15 um on each side. The macro columns take 95.4
um of the width, and about 140 um remain for the ingest, the rotator, the lane
array, the BCH unit and the output stage.

9.2 Macros
----------

Every macro has its pins on M4 along its long west edge in the unmirrored
orientation (R0). Table 12 gives the placement.

.. table:: Table 12. Macro columns

   =========== =============== ============ ============== ======================================
   Macros      Column size     Orientation  Pins face      Place
   =========== =============== ============ ============== ======================================
   PM0 to PM3  33.25 x 187.2   MY           east           one column west of centre, PM0 south
   CM0 to CM3  2 x 16.72 x 168 R0           west           two columns east of the lane array
   HD0, HD1    16.72 x 168     MY           east           one column near the east edge
   =========== =============== ============ ============== ======================================

The drawing below shows the arrangement from west to east.

::

                    north: pass_out
    +------+-------+-------------------+-----------+-----+--------+
    |      | stage2|                   |           |     |        |
    |      +-------+                   | CM1   CM3 |     |        |
    | in-  | PM3 > | rotator   lanes   | <     <   | HD1 | output |
    | gest | PM2 > | ------->  ----->  |           |  >  | stage, |  east: ts_, reg_,
    | and  | PM1 > |                   | CM0   CM2 | HD0 | reg    |  scan_, clk_reg,
    | ctx  | PM0 > |                   | <     <   |  >  | port   |  rst_reg_n
    |      +-------+                   |           |     |        |
    |      | stage1|                   |           |     |        |
    +------+-------+-------------------+-----------+-----+--------+
     west: llr_   south: pass_in (under PM), clk_core, rst_core_n, clk_fab

The ingest lies between the west edge and the PM column, and its write bus
crosses the column on M6. The rotator lies beside the PM pins and the lane
array east of it, held there by a placement guide. CM0 to CM3 stand in two
columns east of the lanes, pins facing west, with a routing channel of about
12 um between the columns. HD0 and HD1 face the output stage.

9.3 Pass-through corridor
-------------------------

The pass-through runs north and south over the PM column on M5 and M7, with
stage 1 south of PM0 and stage 2 north of PM3, so it stays out of the rotator
and the lanes. Both layers run north and south. Over the 33.25 um of the
column M5 has 692 tracks at its 48 nm pitch and M7 519 at 64 nm, so the 288
wires use about a quarter of them and leave room for the M5 straps.

9.4 Pins
--------

Table 13 gives the pins of each edge. West and east pins use M4 and M6, south
and north pins M5 and M7.

.. table:: Table 13. Pins by edge

   ====== ====== ============================================================================
   Edge   Pins   Ports
   ====== ====== ============================================================================
   west   645    ``llr_*`` ports
   east   245    ``ts_*`` (150), ``reg_*`` (75), ``scan_*`` (18), clk_reg, rst_reg_n
   south  291    pass_in within the x range of the PM column, clk_core and rst_core_n at the
                 centre, clk_fab beside pass_in
   north  288    pass_out within the x range of the PM column
   ====== ====== ============================================================================

The 288 pass_in pins fit in the 33.25 um of the column on every second track of
M5 and M7 (13.8 um and 18.4 um for 144 pins each). The same holds for
pass_out.


10. Power grid and IR drop
==========================

Signals route on M1 to M7, and M8 and M9 carry power. Table 14 gives the grid.

.. table:: Table 14. Power grid

   ======== ================================================================
   Layer    Use
   ======== ================================================================
   M1, M2   rails along the standard-cell rows
   M5, M6   straps over the logic and the macros (the macro supply pins are
            M4 stripes, reached from the M5 straps)
   M8, M9   mesh, with the block's supply pins on M9
   ======== ================================================================

The specification's limit for static IR drop is 3 % per rail at this level. In
the chip hierarchy the limit is shared between the levels, because their
drops add. The analysis assumes 3 mW per fakeram7_64x256 and 4 mW per
fakeram_256x128, 36 mW for the ten macros, with the cells' power from the
workload run's activity. Table 14a gives the drop from the sign-off IR
analysis of each level.

.. table:: Table 14a. Static IR drop

   ========================  ===============  ===============  ============
   Level                     VDD              VSS              Run
   ========================  ===============  ===============  ============
   frozen design             1.49 %           1.37 %           final_02
   kit-update ECO            1.52 %           1.45 %           eco_02
   grade, 1.25 GHz           1.27 %           1.41 %           roots_01
   compact derivative        1.02 %           1.37 %           roots_01
   iteration-monitor ECO     1.52 %           1.45 %           ready_01
   spare-cell database       1.52 %           1.45 %           ready_01
   ========================  ===============  ===============  ============

The frozen design's and the ECO's figures were given again by release 1.4's
release run (release_05). The derivative's present layout drops 0.03 %
more on VSS than its earlier one (1.34 %), so it leaves the chip that much
less of the shared limit (integration notes, section 14.3).
The drops rest on the macros' assumed power and are estimates for the
paths through the macros.


11. Scan
========

Every flip-flop except those of the reset synchronizers is replaced by a scan
flip-flop after the floorplan. Eight chains are stitched by location after
global placement: chains 0 to 5 in clk_core, chain 6 in clk_fab and chain 7 in
clk_reg. No chain crosses a domain or ends at a synchronizer's first stage. In
scan_mode each domain's synchronized reset follows its reset input, so the
tester controls it. At 43 lanes the stitching run (place_02) gives six clk_core
chains of 2,875 to 2,877 flip-flops, the clk_fab chain of 576 (both
pass-through stages) and the clk_reg chain of 56. The scan shift simulation
runs through every chain (check_scan).


12. Cell use
============

The specification allows SLVT cells up to 32 % of the cells and LVT without
limit. Synthesis and repair use the LVT and RVT libraries alone, because the
placed design meets timing without SLVT, so the SLVT share is 0.0 % (check_slvt
on the placed and routed 43-lane databases). SLVT remains available to the
ECO within the limit. The 1.25 GHz grade uses SLVT cells in its logic
(section 16.3).


13. Kit update and ECO
======================

After the first sign-off a kit update bans every xp33 cell and the XOR2xp5 and
XNOR2xp5 cells in all three threshold flavours, 32 cells in each. It raises
wire capacitance by 10 % on M1 to M5 and by 5 % on M6 and M7, in both the
extraction rules and the layer RC. A script derives the updated dont-use list,
extraction rules and layer RC from the installed kit into the build folder.

In the installed kit, 18 of the 30 xp33 functions (A2O1A1I, AOI32, AOI33,
AOI222, AOI311 and the other three- and four-level AOI and OAI cells) have no
other size. The ECO therefore maps each banned cell either to an allowed size
of the same function or, from a table, to an allowed decomposition. XOR2 and
XNOR2 keep their x1 and x2 sizes. The ECO stage reads the frozen routed
database, applies that map, times with the new RC, repairs setup, hold and
slew, and routes incrementally. The ECO netlist is proved equal to the frozen
one. The frozen design's RTL and scripts stay as they are, and any RTL or test
change is a patch that the build applies to a copy. The ECO has its own
sign-off configuration with the same limits, a frozen table for ports, pins,
pin order and outline, and the updated extraction rules on every corner.

The banned cells are counted on the first placed netlist, and that netlist is
timed with the increased wire capacitance before RTL freeze. The setup margin
and the free placement area that the frozen design keeps for the ECO are set
from that, and every later run is held to them. The margin covers the setup
loss from the capacitance and the slower cells of the map, and the free area
covers the area that the map adds. Table 15 gives the figures.

.. table:: Table 15. ECO reserve

   ============================================ ================== =============================================
   Figure                                       Value              Source
   ============================================ ================== =============================================
   banned cells on the first placed netlist     28,860 of 68,615   place_02, check_banned
   area of those cells                          2,317 um2          place_02, eco_margin
   cells without an allowed size of their       3,024              place_02, by cell name
   function (decomposition needed)
   setup loss at SS with the update's wire      34.2 ps clk_core,  place_02, eco_margin (global-route estimate)
   capacitance                                  11.5 ps clk_fab,
                                                7.8 ps clk_reg
   setup margin kept by the frozen design       50 ps              set from the loss above
   free placement area kept for the ECO         5,000 um2          set from the banned cells' area
   free row area of the placed design           21,089 um2         place_02, eco_margin
   ============================================ ================== =============================================

The setup margin is the capacitance loss of 34.2 ps with about 5 ps for its
spread between global-route estimates, and about 10 ps for the mapped cells,
which are slower where an xp33 gate becomes a two-gate decomposition on a
critical path. The free area is a little over twice the banned cells' area,
so that every banned cell can take a decomposition of twice its area. The
reserve is held by the eco_margin check on every placed database, and the
routed design's worst setup slack at SS is compared with the 50 ps in the
sign-off record.


13.1 ECO result
---------------

The ECO mapped the frozen routed database of run final_01 (eco/eco_map.tcl
and the stages after it, runs eco_01 and eco_02). The frozen netlist held
30,558 banned instances of 30 functions. Table 15a gives the map by
function, from eco/cell_map.tsv. Each size swap keeps the cell's pins and
place, and each decomposition puts two to four allowed cells in place of one.

.. table:: Table 15a. Banned cells mapped by function (run eco_02)

   ==================================================  ===============  ========
   Banned functions                                    Mapped to        Cells
   ==================================================  ===============  ========
   OAI22, INV, NOR2, NAND2, AOI22, OAI21, AOI21        the xp5 or xp67  25,315
                                                       size
   XNOR2, XOR2                                         x2 size          1,145
   O2A1O1I, NAND3, NOR3, AOI31, OAI31                  next size up     1,065
   OAI32, A2O1A1I, OAI322, AOI321, OAI331, OAI33,      two to four      3,033
   AOI32, OAI321, AOI331, OAI332, AOI33, AOI311,       allowed cells
   OAI311, AOI332, AOI222, OAI222
   total                                                                30,558
   ==================================================  ===============  ========

Table 15b gives the measured result beside the reserve of Table 15. Slacks
are sign-off's, in the worst mode, for the frozen design (run final_02) and
the ECO (run eco_02).

.. table:: Table 15b. ECO against the reserve

   ============================================  ==============  ========================  ==============
   Figure                                        Frozen          ECO                       Reserve
   ============================================  ==============  ========================  ==============
   setup slack at SS                             +103.0 ps       +39.7 ps                  50 ps kept
   hold slack at FF                              +4.1 ps         +18.6 ps                  -
   standard-cell area                            11,308.6 um2    12,308.8 um2              5,000 um2 free
   cells added / removed / resized               -               12,246 / 3,110 / 29,078   -
   nets routed again                             -               41,323                    -
   ============================================  ==============  ========================  ==============

The setup loss of 63.3 ps exceeds the 50 ps kept for it by 13.3 ps, and the
ECO still meets setup with 39.7 ps. The area added, 1,000 um2, is a fifth of
the free area kept.

Mapping alone cost 107 ps of setup at SS on global-route estimates (+69.0 ps
to -38.0 ps, with the update's RC already in), which repair at global route
won back. The update's capacitance on the frozen wires cost 23.7 ps in the
flow's extraction. Hold was repaired a second time on the extracted wires,
with 16 ps of margin, because global-route estimates miss the wires into the
macros' write-data pins by up to 29 ps of hold.

14. Figures to be measured
==========================

Table 16 lists the figures of this specification that no run has given yet,
and the run that will give each.

.. table:: Table 16. Figures to be measured

   ============================================ ==================================================
   Figure                                       Run
   ============================================ ==================================================
   timing at the macro pins                     sign-off, an estimate on the typical-only views
   ============================================ ==================================================


15. RTL freeze
==============

The RTL is frozen at commit 14b595f. Synthesis of the frozen RTL gives
61,047 cells at LANES = 43. Table 17 gives the frozen outline, which comes
from 48 % utilization (standard cells after scan insertion plus macros, over
the core) with an aspect ratio of at most 1.3 (section 9.1).

.. table:: Table 17. Frozen outline

   ======================  ===========================================
   Figure                  Value
   ======================  ===========================================
   Core                    235.872 um x 218.160 um, 51,458 um2
   Die                     240.192 um x 222.480 um, 53,438 um2
   Utilization at start    48.0 %
   Aspect ratio            1.08
   ======================  ===========================================

Later changes to the RTL need a reason from a report, a review finding or a
failing test, given in the commit message. Changes to the testbench, the
cases and the layout scripts go on.


16. Speed grade 1.25 GHz
========================

16.1 Grade
----------

Release 1.0 holds two levels of one design, the frozen design on the
original kit and its kit-update ECO. The 1.25 GHz grade is a third level,
dtmb_fec_1g25, for chips that run clk_core at 1.25 GHz. It is implemented
afresh from synthesis on the updated kit, because that is the kit of new
tape-outs, and it is not an ECO of release 1.0's database. Release 1.0's two
levels are not changed by the grade.

The grade replaces release 1.0 in the chip without any change to the chip. It
keeps the following from release 1.0:

* the RTL, frozen at commit 14b595f with LANES = 43, and the testbench with
  its test cases
* the die of 240.192 um x 222.480 um (Table 17)
* the macro placement and orientation (section 9.2)
* the pins, their layers and the pin order (section 9.4)
* the M9 supply pins and the bump pattern that the IR analysis assumes

The chip's floorplan and bump map therefore take either grade. Straps below
M9 may be added inside the block, but only if the grade's IR drop needs them.

16.2 Targets
------------

Table 18 gives the grade's targets beside those of release 1.0. A target
that the table does not list is release 1.0's.

.. table:: Table 18. Targets of the grade

   ========================================  ======================  ====================
   Target                                    Release 1.0             Grade 1.25 GHz
   ========================================  ======================  ====================
   clk_core period at SS, 0.63 V, 100 C      909 ps                  800 ps
   setup and hold uncertainty                25 ps, 8 ps             25 ps, 8 ps
   clk_fab, clk_reg, shift mode              1.25 ns, 10 ns, 10 ns   same
   crossings and asynchronous inputs         909 ps                  800 ps
   LLR outside delay, left inside            360 ps, 524 ps          360 ps, 415 ps
   stream outside delay, left inside         410 ps, 474 ps          410 ps, 365 ps
   pass-through, register port               650 ps, 4 ns            same
   fakeram7_64x256 power for IR              3 mW                    3.41 mW
   fakeram_256x128 power for IR              4 mW                    4.55 mW
   cycles per codeword at the cap            at most 50,000          at most 50,000
   SLVT share of the cells                   at most 32 %            at most 32 %
   static IR drop                            3 % per rail            3 % per rail
   die, pins, pin order, M9 supply pins      fixed at RTL freeze     release 1.0's
   banned cells in netlist and GDS           none in the ECO         none
   kit                                       original, then ECO      updated
   ========================================  ======================  ====================

The period is 1 / 1.25 GHz = 800 ps. Paths that cross between clocks and
paths from the asynchronous reset inputs are still held to one clk_core
period (section 7), which is now 800 ps.

The outside delays of the LLR and stream interfaces stay at 360 ps and
410 ps, because the chip's wiring to the demapper cluster and to the stream
mux does not become shorter with the clock. Scaling them with the period
would leave the demapper less than the 360 ps that it is specified to use.
Each port path of these two interfaces therefore keeps 109 ps less inside
the block than in release 1.0. With the 25 ps setup uncertainty, as in
Table 11, the LLR ingest has 800 - 360 - 25 = 415 ps inside and the stream
800 - 410 - 25 = 365 ps.

The IR analysis scales the macros' power with the clock, 3 mW x 1.25 / 1.1
= 3.41 mW for each fakeram7_64x256 and 4 mW x 1.25 / 1.1 = 4.55 mW for each
fakeram_256x128. The ten macros then draw 40.9 mW instead of 36 mW.

The limit on cycles per codeword stays at 50,000, because the RTL is the
same. The 33,942 cycles of the workload run at rate 0.4 and the cap (run
place_02) take 27.2 us at 1.25 GHz, against 30.9 us at 1.1 GHz.

The SLVT share and the static IR drop keep their limits, and both are
harder to meet than in release 1.0. The cells' power rises about 14 % with
the clock (1.25 / 1.1 = 1.136), SLVT cells leak far more than LVT cells, and
release 1.0's ECO already drops 1.52 % on VDD and 1.45 % on VSS (run
eco_02).

16.3 Kit and threshold flavours
-------------------------------

The grade uses the updated kit of section 13 from synthesis on. The banned
cells (every xp33 cell, and XOR2xp5 and XNOR2xp5 in R, L and SL) are
dont-use in synthesis and in every repair step. The flow and sign-off take
the updated layer RC and extraction rules, with wire capacitance 10 % higher
on M1 to M5 and 5 % higher on M6 and M7, at every corner. The grade needs no
cell map, because no banned cell is ever placed.

SLVT cells are used beside LVT and RVT, in logic only. Flip-flops, latches
and clock gates stay LVT and RVT, because an SLVT flip-flop gains little
setup and costs hold at FF, and the 17,888 flip-flops alone are 29 % of the
synthesized cells.

16.4 Implementation
-------------------

Table 19 lists the files of the grade. Everything else is release 1.0's.

.. table:: Table 19. Files of the grade

   ===================================  =====================================================
   File                                 Content
   ===================================  =====================================================
   constraints/dtmb_fec_1g25_func.sdc   functional mode, clk_core at 800 ps
   constraints/dtmb_fec_1g25_shift.sdc  shift mode at 10 ns, crossings held to 800 ps
   constraints/dtmb_fec_1g25_flow.sdc   constraints of the layout flow, with the
                                        pass-through held to the hop figures
   flow/settings_1g25.tcl               kit views, threshold flavours, clock roots beside
                                        their pins, clock buffers at row ends over M5
                                        strap pairs and repair after routing, read after
                                        flow/settings.tcl
   signoff/dtmb_fec_1g25.limits.toml    the specification's limits for the grade
   signoff/dtmb_fec_1g25.toml           sign-off configuration with the [frozen] table
   ===================================  =====================================================

``make LEVEL=1g25`` builds the grade from the RTL with the ready-in-reset
change (section 20) in its own folder,
build/1g25. The stages are release 1.0's, with one more step after detailed
routing that repairs setup and hold on the flow's extraction of the routed
wires at SS and FF. Hold is repaired there with a margin of 16 ps, the
difference between the flow's extraction and sign-off's that release 1.0
derived (section 13.1), because SLVT cells make hold at FF harder to meet.

The sign-off configuration includes the grade's limits and takes the updated
extraction rules at every corner. Its [frozen] table starts from release
1.0's ECO database and keeps the ports, pins, pin order and outline, because
the die-area goal alone would pass a rotated or a smaller die.

Every clk_core path loses 109 ps of slack at the shorter period. Release
1.0's worst setup path, from ts_tready into the output stage's skid
register, had +39.7 ps in the ECO database (run eco_02), so the same netlist
would miss 800 ps by 69.3 ps. The grade closes such paths by synthesis and
repair at 800 ps, with SLVT cells on the critical paths within the 32 %
share.

16.5 Results
------------

Synthesis at 800 ps on the updated kit gives 61,050 cells, three more than
release 1.0's 61,047, and 3.2 % of them are SLVT cells (run grade_01).
Table 20 gives the grade's figures beside those of release 1.0's ECO
database.

.. table:: Table 20. Results of the grade

   ===================================  ===============  ===============  ==================
   Figure                               Release 1.0      Grade 1.25 GHz   Runs
   ===================================  ===============  ===============  ==================
   cells after synthesis                61,047           61,050           place_02, grade_01
   SLVT share after synthesis           none             3.2 %            place_02, grade_01
   SLVT share, routed                   0.0 %            3.5 %            eco_02, grade_02
   setup slack at SS, routed            +39.7 ps         +44.9 ps         eco_02, grade_02
   setup slack at SS, ts_tready path    +39.7 ps         +47.5 ps         eco_02, grade_02
   hold slack at FF, routed             +18.6 ps         +17.3 ps         eco_02, grade_02
   static IR drop, VDD                  1.52 %           1.39 %           eco_02, grade_02
   static IR drop, VSS                  1.45 %           1.51 %           eco_02, grade_02
   ===================================  ===============  ===============  ==================

The release run of release 1.1 (run release_02, commit ccb6c26) rebuilt the
grade from a clean checkout into the same DEF and netlist, byte for byte,
and the sign-off command signed it off with the release bars (SIGNOFF PASS,
30 checks passed), with the figures of Table 20. The present layout's
figures are those of section 20 and Table 14a.


17. Compact derivative
======================

17.1 Derivative
---------------

The compact derivative, dtmb_fec_compact, is release 1.0's 1.1 GHz block in
a die of at most 43,000 um2, for chips that need the block smaller. Eight
instances take 427,500 um2 of the chip at release 1.0's 53,438 um2 and
344,000 um2 at 43,000 um2. It is a fourth level beside the frozen design,
its ECO and the 1.25 GHz grade, and those three levels are not changed by
it.

The derivative keeps the following from release 1.0:

* the RTL, frozen at commit 14b595f with LANES = 43, and the testbench with
  its test cases
* the macros and their orientations (section 9.2)
* the clocks, the modes and the port budgets (sections 7 and 8)
* the pin edges and the pin order (section 9.4)
* the M8 and M9 mesh at release 1.0's pitch and offset from the die's lower
  left corner, with the supply pins on M9

It is laid out afresh from synthesis on the updated kit (section 16.3),
with SLVT cells allowed in logic within the 32 % share. It is a new
footprint and not a drop-in: the chip's floorplan and bump map are made for
its outline.

17.2 Targets
------------

Table 21 gives the derivative's targets beside those of release 1.0. A
target that the table does not list is release 1.0's.

.. table:: Table 21. Targets of the compact derivative

   ========================================  ======================  =========================
   Target                                    Release 1.0             Compact
   ========================================  ======================  =========================
   clk_core, clk_fab, clk_reg, shift         909 ps, 1.25 ns, 10 ns  same
   setup and hold uncertainty, OCV           25 ps, 8 ps, 5 %        same
   LLR, stream, pass-through, register       360, 410, 650 ps, 4 ns  same
   crossings and asynchronous inputs         909 ps                  same
   die area                                  53,438 um2              at most 43,000 um2
   die                                       240.192 x 222.480 um    193.104 x 222.480 um
   core                                      235.872 x 218.160 um    188.784 x 218.160 um
   starting utilization                      48.0 %                  60.2 %
   aspect ratio (core)                       at most 1.3             at most 1.3, 1.156
   pin edges and order                       fixed at RTL freeze     release 1.0's
   pin positions                             fixed at RTL freeze     see below
   M8 and M9 mesh, M9 supply pins            10.8 um pitch           same pitch and offset
   static IR drop                            3 % per rail            3 % per rail
   SLVT share of the cells                   at most 32 %            at most 32 %
   banned cells in netlist and GDS           none in the ECO         none
   cycles per codeword at the cap            at most 50,000          at most 50,000
   kit                                       original, then ECO      updated
   ========================================  ======================  =========================

The requirement is the die area. At 43,000 um2 it is 19.5 % less than
release 1.0's, and the outline and the starting utilization follow from it.
With release 1.0's ring of 2.16 um and core height of 218.16 um, a die of at
most 43,000 um2 allows a core of 437 columns of 0.432 um, 188.784 um wide
(41,185 um2). A 438th column would give a die of 43,058 um2. The die is then
193.104 um x 222.480 um, 42,962 um2, and the core's aspect ratio is 1.156.

Synthesis at 909 ps on the updated kit gives 8,840 um2 of cells, 76 um2 more
than release 1.0's 8,764 um2, because the banned cells are not used. The
17,888 flip-flops grow by 0.0729 um2 each as scan flip-flops, so the cells
cover 10,144 um2 after scan insertion. With the macros' 14,651 um2 the core
starts at (10,144 + 14,651) / 41,185 = 60.2 %. No outline within 43,000 um2
holds exactly 60 % on the updated kit.

The core keeps release 1.0's height. The PM column (187.2 um) and the two
pass-through stages set a least height of about 200 um, because each stage
of 288 flip-flops needs about 6 um of rows across the column. A lower and
wider core was not needed, because the width came out of the lightly used
regions (section 17.3). At the same height the west and east pins keep
release 1.0's heights.

The pins keep their edges and order, held by the sign-off configuration's
[frozen] table against release 1.0's ECO database. pass_in and pass_out stay
within the x range of the PM column, wherever it stands, so that the 288
wires of each direction keep their straight run over the column. The west
and east pins keep release 1.0's heights. The clocks and the core reset keep
their positions on the south edge from the die's lower left corner (clk_fab
at 60 to 64 um, rst_core_n and clk_core at 116 to 122 um), east of pass_in
as in release 1.0. All pins come from flow/pin_order.cfg.

The M8 and M9 mesh keeps its pitch of 10.8 um and its offset from the die's
lower left corner, so the chip's bump pitch of 43.2 um serves both
footprints. The narrower die has five VDD and four VSS bump columns instead
of six and six, so the block draws its current through fewer bumps.

17.3 Regions
------------

Before the floorplan was written, the cell area, the cell density and the
routing demand of each region of release 1.0's floorplan were measured on
the routed databases of the ECO (run eco_02) and of the grade (run grade_02)
with scripts/region_usage.py. Density is the cell area over the row area.
Demand is the length of wire on a layer in the region over its tracks in the
region, without blockages, so it reads low over macros and straps. The
routed demand is that of the ECO's routed wires. The global-route demand is
that of the grade's final placement routed again by OpenROAD's global
router with the flow's layers and track reserve, because the flow's own
global-route database cannot be read outside the layout tool. The gcells
over capacity are those of each level's first global route. Table 22 gives
the figures.

.. table:: Table 22. Regions of release 1.0's floorplan

   ==============================  =====  =============  ===========  ============  =============  ==============
   Region                          Width  Cells, ECO /   Density,     Routed wire,  Global route,  Gcells over
                                   um     grade, um2     ECO / grade  worst layer,  worst layer,   capacity,
                                                                      ECO           grade          frozen / grade
   ==============================  =====  =============  ===========  ============  =============  ==============
   ingest and channel context      19.9   536 / 545      14 / 14 %    M5 13 %       M3 23 %        0 / 0
   PM column and corridor          35.4   309 / 308      35 / 35 %    M6 26 %       M6 20 %        64 / 58
   rotator and lane array          77.8   9,383 / 8,842  57 / 53 %    M5 38 %       M3 49 %        5 / 21
   west 10 um of the lane array    10.0   1,289 / 1,305  59 / 60 %    M5 63 %       M3 54 %        4 / 20
   CM columns and channel          45.7   no rows        \-           M6 21 %       M6 19 %        0 / 2
   CM channel alone                12.2   no rows        \-           M6 15 %       M6 17 %        0 / 0
   CM to HD gap                    20.0   762 / 770      28 / 29 %    M3 15 %       M3 24 %        0 / 0
   HD column                       16.7   no rows        \-           M6 9 %        M6 8 %         0 / 0
   output stage and register file  20.4   1,184 / 959    29 / 23 %    M5 20 %       M3 25 %        0 / 0
   rows south of CM and HD         82.4   5 / 7          0.3 %        M4 4 %        M2 5 %         0 / 0
   rows north of CM and HD         82.4   129 / 140      7 / 8 %      M4 7 %        M2 12 %        0 / 0
   ==============================  =====  =============  ===========  ============  =============  ==============

The crowding of release 1.0 lies at the PM pins. The first global routes
put 58 to 64 gcells over capacity over the east half of the PM column and 4
to 21 more in the first 10 um of the lane array, where the posterior memory
interface sits at 60 % density and M5 at 63 % of its tracks. The lane array
as a whole needs 59 um to 63 um of width even at 70 % density, so it has
little to give. The ingest strip, the CM channel, the CM to HD gap, the
output region and the rows north and south of the CM and HD columns are
lightly used.

Table 23 gives the width of each region in the derivative and the reason.
The 47.088 um come out of the four lightly used columns, and the BCH unit
and the register file move into the rows north and south of the CM and HD
columns.

.. table:: Table 23. Widths of the derivative's regions

   ================================  ==========  ==========  ======================================================
   Region                            Release     Compact     Reason
                                     1.0, um     um
   ================================  ==========  ==========  ======================================================
   ingest and channel context        19.872      7.776       about 540 um2 of cells need length along the west
                                                             edge, not width; 5.8 um of rows hold them at 37 %
   PM column and corridor            35.424      35.424      holds most of the gcells over capacity and the
                                                             pass-through corridor
   rotator and lane array            77.760      77.760      densest region, wire-bound at the PM pins
   CM channel                        12.224      6.608       carries only the east column's pin escapes (M6 15 %);
                                                             about 140 tracks of M5 stay for them
   CM to HD gap                      20.000      0.992       HD stands against the back of the east CM column, where
                                                             neither macro has pins; the BCH unit moves into the
                                                             rows north and south
   HD column                         16.720      16.720      macro
   output region                     20.432      10.064      faces the HD pins and the east port pins; its 8.1 um
                                                             of rows hold the BCH syndrome unit and port buffers
   rows north and south of CM, HD    82.384      57.760      take the output stage (south), the register file and
                                                             the BCH log (north), about 1,220 um2
   ================================  ==========  ==========  ======================================================

17.4 Floorplan
--------------

Table 24 gives the macro places in core coordinates. The orientations are
release 1.0's.

.. table:: Table 24. Macro places of the derivative

   ===========  ===========  ==============  ============  =========
   Macros       Orientation  x, um           y, um         Pins face
   ===========  ===========  ==============  ============  =========
   PM0 to PM3   MY           7.776           15.12 on      east
   CM0, CM1     R0           120.960         25.92 on      west
   CM2, CM3     R0           144.288         25.92 on      west
   HD0, HD1     MY           162.000         25.92 on      east
   ===========  ===========  ==============  ============  =========

Stacked macros stand 0.96 um apart, as in release 1.0. The decoder's
placement region spans x 43.2 um to 118.8 um, and the pass-through stages
take the rows south of PM0 and north of PM3 within the column's x range.
Row pieces down to 4 um are kept, so that the ingest and output strips have
rows. The drawing below shows the arrangement from west to east, and
runs/pictures/compact_floorplan.png draws it to scale.

::

                north: pass_out
    +--+-------+------------------------+-------------------------+---+
    |i | stage2|                        |  register file, BCH log |   |
    |n +-------+                        +------+ +------+-+------+ B |
    |g | PM3 > |                        | CM1  | | CM3  | | HD1  | C |
    |e | PM2 > |  rotator      lanes    | <    | | <    | |   >  | H |  east: ts_, reg_,
    |s | PM1 > |  ------->     ----->   | CM0  | | CM2  | | HD0  |   |  scan_, clk_reg,
    |t | PM0 > |                        | <    | | <    | |   >  | s |  rst_reg_n
    |  +-------+                        +------+ +------+-+------+ y |
    |  | stage1|                        |  output stage           | n |
    +--+-------+------------------------+-------------------------+---+
     west: llr_   south: pass_in (under PM), clk_fab, clk_core, rst_core_n

17.5 Implementation
-------------------

Table 25 lists the files of the derivative. Everything else is release
1.0's, and the flow's stages are those of the 1.25 GHz grade, with the
repair on the extracted wires after detailed routing and its 16 ps hold
margin.

.. table:: Table 25. Files of the derivative

   ======================================  =====================================================
   File                                    Content
   ======================================  =====================================================
   constraints/dtmb_fec_compact_func.sdc   functional mode at release 1.0's values
   constraints/dtmb_fec_compact_shift.sdc  shift mode at 10 ns
   constraints/dtmb_fec_compact_flow.sdc   constraints of the layout flow, with the
                                           pass-through held to the hop figures
   flow/settings_compact.tcl               outline, macro places, row rule, decoder region,
                                           kit views, threshold flavours, clock roots beside
                                           their pins, clock buffers at row ends over M5
                                           strap pairs and repair after routing, read after
                                           flow/settings.tcl
   designs/dtmb_fec_compact.json           design description, generated by
                                           scripts/level_design.py
   signoff/dtmb_fec_compact.limits.toml    the specification's limits for the derivative
   signoff/dtmb_fec_compact.toml           sign-off configuration with the [frozen] table
   signoff/dtmb_fec_compact_supply.toml    the bump pattern cut at the derivative's outline
   ======================================  =====================================================

``make LEVEL=compact`` builds the derivative in build/compact, and ``make
compact`` and ``make signoff_compact`` build and sign it off. The sign-off
configuration's [frozen] table starts from release 1.0's ECO database and
keeps the ports and the pin order (edge and order), since the pin positions
and the outline change by design.

17.6 Results
------------

The first arrangement met every target, so no second arrangement and no RTL
change were needed (run compact_01). Its first global route left 55 gcells
over the router's adjusted capacity, 42 of them at the PM pins, against 81
in the grade and 69 in release 1.0, and none over the real capacity. Table
26 gives the derivative's figures beside those of release 1.0's ECO
database.

.. table:: Table 26. Results of the compact derivative

   ===================================  ===============  ===============  ====================
   Figure                               Release 1.0 ECO  Compact          Runs
   ===================================  ===============  ===============  ====================
   die area                             53,438 um2       42,962 um2       eco_02, compact_02
   starting utilization                 48.0 %           60.2 %           place_02, compact_01
   cells after synthesis                61,047           61,112           place_02, compact_01
   SLVT share, routed                   0.0 %            3.8 %            eco_02, compact_02
   setup slack at SS, routed            +39.7 ps         +94.5 ps         eco_02, compact_02
   hold slack at FF, routed             +18.6 ps         +18.6 ps         eco_02, compact_02
   static IR drop, VDD                  1.52 %           1.22 %           eco_02, compact_02
   static IR drop, VSS                  1.45 %           1.34 %           eco_02, compact_02
   power at the workload, TT            114.6 mW         114.2 mW         eco_02, compact_02
   ===================================  ===============  ===============  ====================

The release run of release 1.2 (run release_03, commit 77b4d68) rebuilt the
derivative from a clean checkout into the same DEF, netlist and GDS, byte
for byte, and the sign-off command signed it off with the release bars
(SIGNOFF PASS, 30 checks passed), with the figures of Table 26. The
present layout's figures are those of section 20 and Table 14a.


18. Iteration-monitor ECO
=========================

18.1 Change
-----------

The decoder knows how many iterations each codeword took, and the register
file counts the corrected and failed BCH codewords of each channel. The
iteration count is the early measure of a channel's margin, because it
rises well before BCH codewords begin to fail, but the host could not read
it. Release 1.3 adds one register per channel, ITER_MONITOR[c], which holds
the iterations of the channel's last decoded codeword (LAST) and the largest
count since the register was cleared (PEAK). Its address, fields, update
rule, reset and the requests that meet on it are given in the dtmb_fec
interface document (sections 4.1, 4.2, 7 and 8).

The block is already in the chip's database, so the register is added by a
functional ECO on release 1.0's kit-update ECO database (level dtmb_fec_eco,
run eco_02), not by a new layout. The new level is dtmb_fec_eco2. The RTL
stays frozen at commit 14b595f, and the change is a patch. The frozen
design, the kit-update ECO, the 1.25 GHz grade and the compact derivative
do not have the register, and its addresses read 0 there like every
unmapped address.

18.2 RTL change
---------------

The change is a patch (eco/iter_monitor_rtl.patch) that the build applies to
a copy of the RTL for this level alone. It touches two files. Table 27 gives
the change by module.

.. list-table:: Table 27. RTL change by module
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Change
   * - dtmb_fec
     - done_iterations of the decoder is connected to the register file. A
       register verdict_pending and an assertion check the spacing of
       section 18.3.
   * - reg_file
     - New input done_iterations. Write decode of words 0x10 to 0x13
       (addresses 0x40 to 0x4C), a 4-bit LAST and a 4-bit PEAK register per
       channel, and their read data ({PEAK, LAST} in bits [11:8] and [3:0]).
       LAST and PEAK of channel c are updated in the cycle in which
       bch_event is high with bch_channel = c, the same cycle in which the
       counters take the verdicts. A write clears both, and a write and an
       update in one cycle load n into both. An assertion checks that case.
   * - layer_scheduler
     - Not changed. done_iterations is written with done when decoding
       stops and holds the count until the next done. Synthesis removed its
       four flip-flops from the frozen netlist because nothing read them,
       and the patched RTL brings them back.

The two assertions run in RTL simulation only. The first sets
verdict_pending at done and clears it at bch_event and at the core reset,
and it fails when done comes while verdict_pending is set, which would be a
second done between a codeword's done and its BCH event. A core reset in
those cycles drops the event, so it clears the wait. The second checks, for
each channel, that LAST and PEAK both hold the sampled done_iterations in
the cycle after a write and an update met. done and bch_event are internal
and do not exist in the netlist, and the testbench does not reach inside
the design, so the checks are in the RTL. verdict_pending has no load
outside the assertion and is removed by synthesis, as done_iterations was
from the frozen netlist.

The new flip-flops are the 32 of LAST and PEAK and the four of
done_iterations. The 32 read-data flip-flops of the register file are
already in the netlist, and only their input logic changes. The plan counts
some 150 to 300 cells for the whole change.

18.3 Sampling of done_iterations
--------------------------------

The register file takes done_iterations at the BCH event, not at done. The
value must therefore hold from done until the event, and this spacing is the
change's one timing assumption inside clk_core.

Let done be high in cycle 0. bch_log is idle, so its sequence starts at the
end of cycle 0. Its three stages (syndrome, discrete logarithm, verdict)
move on every second cycle, first in cycle 2, so BCH codeword b is counted
at the advance of cycle 6 + 2b. After the last of the nb BCH codewords,
finished is high in cycle 5 + 2nb and bch_event in cycle 6 + 2nb. The clock
gate of the BCH unit is held open by done and then by bch_log's own active
flag, so no edge is lost. The record of the verdicts is requested in the
same cycle as the event and may wait for the port of HD1 while the output
stage reads columns, but the event does not wait for it. The spacing
therefore depends on the rate alone. Table 28 gives it.

.. table:: Table 28. Spacing from done to the BCH event

   ======  ==============  =======================  ===========================
   Rate    BCH codewords   bch_event high in cycle  Edges from the write of
                                                    done_iterations to its
                                                    sampling edge
   ======  ==============  =======================  ===========================
   0.4     4               14                       15
   0.6     6               18                       19
   0.8     8               22                       23
   ======  ==============  =======================  ===========================

The bounds are set by rate 0.4 (4 BCH codewords) and rate 0.8 (8 BCH
codewords), through bch_log's sequence over the BCH codewords.

done_iterations changes only at the next done. After done the decoder is
free, and the ingest accepts beat 0 of the next codeword only when the
decoder holds no codeword (interface document, section 2.2). The next
codeword needs its 59 beats and then at least one whole iteration, because
the stop rule is evaluated only at the end of an iteration (section 3.2). An
iteration at 43 lanes takes at least 2,743 cycles, at rate 0.8, in the
model's cycle-level schedule check (2,820 and 2,779 cycles at rates 0.4 and
0.6). That figure includes the 7 cycles from the iteration end to the next
first read, which the last iteration replaces by its verdict, so the next
done comes at least 59 + 2,743 - 7 = 2,795 cycles after done. The sampled
value is thus stable from 15 to 23 edges before the sampling edge until more
than 2,770 edges after it.

The path from done_iterations to LAST and PEAK, and the path from bch_event
to them, stay single-cycle paths of clk_core with no timing exception, and
the constraints are release 1.0's.

18.4 Targets
------------

The level has its own limits (signoff/dtmb_fec_eco2.limits.toml), which are
release 1.0's targets and outline. Table 29 gives the targets beside those
of release 1.0's kit-update ECO. A target that the table does not list is
release 1.0's.

.. table:: Table 29. Targets of the iteration-monitor ECO

   ========================================  ========================  ===============================
   Target                                    Release 1.0 ECO           Iteration-monitor ECO
   ========================================  ========================  ===============================
   clk_core, clk_fab, clk_reg, shift         909 ps, 1.25 ns, 10 ns    same
   setup and hold uncertainty, OCV           25 ps, 8 ps, 5 %          same
   LLR, stream, pass-through, register       360, 410, 650 ps, 4 ns    same
   crossings and asynchronous inputs         909 ps                    same
   die, pins, pin order, outline             fixed at RTL freeze       release 1.0's, held by the
                                                                       [frozen] table
   setup at SS by path class                 met, +39.7 ps (eco_02)    met, no class outside the
                                                                       register file and the
                                                                       done_iterations path loses
                                                                       more than 5 ps against eco_02
   hold at FF, repair margin                 met, 16 ps                met, 16 ps
   pass-through budgets                      650 ps both ways          same
   static IR drop                            3 % per rail              3 % per rail
   SLVT share of the cells                   at most 32 %, 0.0 %       at most 32 %, LVT and RVT
                                                                       cells only
   banned cells in netlist and GDS           none                      none
   cycles per codeword at the cap            at most 50,000            at most 50,000, unchanged
   kit                                       updated                   updated
   ========================================  ========================  ===============================

The limit of 5 ps holds the ECO to its own logic. Paths outside the change
keep their cells and nearly all their wires, so a larger loss would show
that the new cells or the rerouted nets disturbed logic that the change
does not need. Cycles per codeword cannot change, because the decoder's
function is not changed.

18.5 ECO stage
--------------

The ECO is a scripted stage on the routed database of release 1.0's ECO
(build/eco/final). Its steps are given below:

1. The patched RTL is synthesized with release 1.0's settings on the
   updated kit, with the banned cells dont-use and the LVT and RVT
   libraries alone.
2. The fan-in cones of the changed registers (LAST and PEAK, done_iterations
   and the register file's read data) are taken from that netlist up to
   registers and ports that the database already holds. They are copied
   into the database, and the gates of the old read-data cone that they
   leave without a load are removed. Every cell and net is found by query.
3. The new flip-flops are scan flip-flops and join the nearest clk_core
   chain (chains 0 to 5), never the clk_fab or clk_reg chain. No port is
   added, and every chain still shifts in one clock.
4. The clock pins of LAST and PEAK join the ungated clk_core leaves that
   already clock the register file's counters, found from the counters'
   clock pins, with at most three new sinks on one leaf buffer. The four
   done_iterations flip-flops join the leaves of the scheduler's iteration
   register. The output stage's and the BCH unit's gated clocks lie in the
   same region and are the same clock for timing, but a flip-flop behind
   them would miss the update while the stream is idle.
5. The fillers are removed, the unchanged logic and the tap cells are
   locked, and the new cells are placed in the freed sites beside the
   register file and the layer scheduler.
6. Setup is repaired on placed wires. Every cell of the start database is
   then dont-touch and locked, so that only the new cells are sized and
   buffered.
7. Global routing is incremental. Only nets whose pins changed or moved
   lose their wires before detailed routing.
8. Setup (20 ps margin, new cells only) and hold (release 1.0's 16 ps
   margin, ends under the margin only) are repaired on the extracted wires
   at SS and FF, and the changed nets are routed again.
9. The rows are filled again and the GDS is merged.

The ECO netlist is proved equal to the patched RTL, with the clock gates
proved as enables. The sign-off configuration (signoff/dtmb_fec_eco2.toml)
has a [frozen] table against release 1.0's ECO database. It keeps ports,
pins, pin order and outline, and placement and clock tree are unchanged
but for the ECO's own cells, the gates it removed and the fillers it
replaced, each listed under except with its reason. Every corner takes the
updated extraction rules.

The change is not metal-only. The released databases carry no spare cells,
so new cells must be placed, and the new GDS replaces the block's whole GDS
in the chip's database.

Table 30 lists the files of the level. Everything else is release 1.0's ECO.

.. table:: Table 30. Files of the iteration-monitor ECO

   ======================================  =====================================================
   File                                    Content
   ======================================  =====================================================
   eco/iter_monitor_rtl.patch              the RTL change of Table 27
   eco/iter_monitor_tb.patch               the testbench's checks of the register
   designs/dtmb_fec_eco2.json              design description of the patched copy
   eco/eco2_settings.tcl                   settings of the stage, by step
   eco/eco2_cones.py                       the changed registers' cones in the synthesized
                                           netlist
   eco/eco2_insert.tcl                     cones copied in, dead gates removed, scan, clock
                                           leaves, placement
   eco/eco2_netlist.tcl                    procedures of the insertion and repair
   eco/eco2_repair.tcl                     repair on the extracted wires
   eco/eco2_frozen.py                      the [frozen] table with its exceptions
   eco/faults/\*.patch                     faults planted in the RTL patch at sign-off
   signoff/dtmb_fec_eco2.limits.toml       the specification's limits for the level
   signoff/dtmb_fec_eco2.toml              sign-off configuration
   signoff/dtmb_fec_eco2_frozen.toml       the [frozen] table, written by eco2_frozen.py
   ======================================  =====================================================

The testbench and its cases stay locked. The register's checks are the
second patch, which the build applies to a copy of the testbench. They join
the existing registers, rates, channels and reset runs, so the run count
stays at twelve within 40 seconds, and the unmapped-address check reads
0x50 in place of 0x40.

18.6 Scan chains
----------------

Table 31 gives the chain lengths of release 1.0 (integration notes, section
10) and of the ECO (run eco2_01). The 36 new flip-flops all go to clk_core
chains, which grow from 17,256 to 17,292 flip-flops in all. Which chains
take them follows from their places: every new flip-flop lies within 2 um
of a flip-flop of chain 5, the clk_core chain that runs through the
register file's rows and the north end of the scheduler.

.. table:: Table 31. Scan chains of the iteration-monitor ECO

   =====  ========  ======================  ==================
   Chain  Clock     Release 1.0 (final_01,  Iteration ECO
                    eco_02)                 (eco2_01)
   =====  ========  ======================  ==================
   0      clk_core  2,875                   2,875
   1      clk_core  2,876                   2,876
   2      clk_core  2,876                   2,876
   3      clk_core  2,876                   2,876
   4      clk_core  2,876                   2,876
   5      clk_core  2,877                   2,913 (36 added)
   0-5    clk_core  17,256                  17,292
   6      clk_fab   576                     576
   7      clk_reg   56                      56
   =====  ========  ======================  ==================

A scan load now takes 2,913 shift cycles (29.1 us at 10 ns), the length of
chain 5.

18.7 Results
------------

Table 32 gives the ECO's figures beside those of release 1.0's ECO
database.

.. table:: Table 32. Results of the iteration-monitor ECO

   =======================================  ===============  ================  ==========
   Figure                                   Release 1.0 ECO  Iteration ECO     Runs
   =======================================  ===============  ================  ==========
   flip-flops added                         \-               36                eco2_01
   cells added / removed / resized / moved  \-               593 / 362 / 0 /   eco2_02
                                                             0
   nets rerouted                            \-               1,444             eco2_02
   clock leaf buffers that took new sinks   \-               13 (11 counter,   eco2_01
                                                             2 scheduler), at
                                                             most 3 each
   insertion delay at those leaves, SS,     278.4-285.8 ps,  281.4-286.6 ps,   eco2_02
   and spread over them                     7.4 ps           5.1 ps
   setup slack at SS, routed                +39.7 ps         +39.8 ps          eco_02,
                                                                               eco2_02
   largest setup loss of a path class       \-               0.1 ps (3.7 ps    eco2_02
   against eco_02, outside the change                        on shift-mode
                                                             reset paths)
   hold slack at FF, routed                 +18.6 ps         +16.0 ps          eco_02,
                                                                               eco2_02
   static IR drop, VDD / VSS                1.52 / 1.45 %    1.52 / 1.45 %     eco_02,
                                                                               eco2_02
   banned cells in netlist and GDS          0                0 / 0             eco2_02
   =======================================  ===============  ================  ==========


19. Spare cells
===============

19.1 Purpose
------------

Release 1.3's database (level dtmb_fec_eco2) is the 1.1 GHz block that the
chip takes to tape-out. A fix after tape-out that needs a new cell needs
every mask again, unless a cell is already there. Release 1.4 therefore
places groups of spare cells into release 1.3's routed database, with no
start cell moved and no existing wire changed, so that a later fix can be
made in the metal layers alone. The result is the level dtmb_fec_spares,
the database that goes to tape-out. The function does not change. The
reference is release 1.3's patched RTL, and release 1.3's synthesized
netlist, which holds no spare, stands as the level's synthesis.

19.2 Group
----------

Most fixes fall in the control units: the register file, the ingest
context, the layer scheduler, the output stage and the BCH log. Table 33
gives their cells by family from release 1.3's routed netlist
(scripts/spare_mix.py, run spares_01). Cells that the flow inserted
(buffers, hold and clock cells) are left out.

.. table:: Table 33. Cells of the control units by family

   ==================  ======  ======
   Family              Cells   Share
   ==================  ======  ======
   OAI (OAI22 16.7 %)  3,462   22.4 %
   scan flip-flops     2,461   15.9 %
   NAND                2,028   13.1 %
   NOR                 2,019   13.0 %
   INV                 1,691   10.9 %
   AOI                 1,300    8.4 %
   OR                  1,055    6.8 %
   AO, AND, OA         893      5.8 %
   XOR, XNOR           224      1.4 %
   other               350      2.3 %
   all                 15,483   100 %
   ==================  ======  ======

Table 34 gives the group. OAI22 takes two cells, as the largest single
function, and NOR2 one. XOR2 and XNOR2 are kept although they are rare,
because neither is built from one other gate. Most of these units' cells
(88.6 %) are RVT, but their spares are LVT, which leaves more slack to a fix
(section 19.3). No spare is an xp33 cell, XOR2xp5 or XNOR2xp5, which the
kit update bans.

.. table:: Table 34. Cells of one spare group

   ============  ========  =====  ===========================================
   Kind          Cell      Count  Inputs tied to
   ============  ========  =====  ===========================================
   inv           INVx2     2      tie_lo
   nand2         NAND2x1   2      tie_hi
   nor2          NOR2x1    1      tie_lo
   aoi22         AOI22x1   1      tie_hi
   oai22         OAI22x1   2      tie_lo
   nand3         NAND3x1   1      tie_hi
   xor2          XOR2x1    1      tie_lo
   xnor2         XNOR2x1   1      tie_lo
   buf           BUFx4     1      tie_lo
   dff           SDFHx1    2      tie_lo (CLK, SE, SI and D)
   tielo         TIELOx1   1      drives tie_lo
   tiehi         TIEHIx1   1      drives tie_hi
   ============  ========  =====  ===========================================

A group is 16 cells and 2.25 um2. Groups in the control regions are LVT,
and elsewhere each takes the threshold voltage of most cells within half a
pitch of its grid point (LVT or RVT). No spare is SLVT.

19.3 Pitch
----------

A fix that adds a spare stage adds the spare's delay and a detour of wire
out to the group and back. Table 35 gives that cost at SS on the updated
kit for an LVT NAND2x1 spare driven by an LVT NAND2x1 and loading one
NAND2x1 input, with the detour on M2 at 46.2 ohm/um and 0.203 fF/um as a
distributed line, the worse edge, and the 5 % OCV derate
(scripts/spare_stage_delay.tcl, run spares_01). It includes the driver's
extra delay and the receiver's slower input.

.. table:: Table 35. Cost of one added spare stage at SS

   ==============  ==========  ==========
   Detour (um)     LVT (ps)    RVT (ps)
   ==============  ==========  ==========
   0               16.6        20.4
   20              43.5        51.4
   30              56.9        68.4
   40              70.4        85.9
   50              85.0        103.7
   60              99.9        121.1
   ==============  ==========  ==========

Table 36 gives the setup slack at SS of the data endpoints of the control
units in run eco2_02's database, timed on the sign-off command's own
parasitics (scripts/control_endpoints.tcl, run spares_01). The worst of
them is the +39.8 ps of the whole block.

.. table:: Table 36. Setup slack of the control units' endpoints at SS

   ================  =====  =====  =====  ======  =======  =====  =====
   Unit              <40    40-60  60-80  80-100  100-150  >=150  all
   ================  =====  =====  =====  ======  =======  =====  =====
   register file     0      0      0      7       63       314    384
   ingest context    0      0      0      0       7        25     32
   layer scheduler   0      2      6      28      101      770    907
   output stage      1      0      0      1       112      874    988
   BCH log           0      1      6      3       0        139    149
   all               1      3      12     39      283      2,122  2,460
   ================  =====  =====  =====  ======  =======  =====  =====

The pitch is set for the slack class of 100 ps, which holds 2,405 of the
2,460 endpoints (97.8 %). At a pitch p the grid script gives the largest
distance (x plus y) from a control cell to its group's grid point, and the
detour of a fix is twice the distance to the nearest spare. A route beside
the existing wires does not run straight, so the detour is taken at 1.5
times that. The rule is that this detour costs at most 100 ps, so that an
endpoint of the class keeps its setup after one spare stage. Table 37 gives
the grid script's figures at four pitches (run spares_01).

.. table:: Table 37. Reach of the spare grid from the control cells

   ======  ======  ==============  ==============  ===================
   Pitch   Groups  Largest reach   Detour x 1.5    Stage cost (LVT)
   ======  ======  ==============  ==============  ===================
   12 um   90      17.0 um         51 um           about 86 ps
   14 um   78      19.1 um         57 um           about 95 ps
   16 um   55      32.5 um         98 um           over 100 ps
   20 um   29      43.9 um         132 um          over 100 ps
   ======  ======  ==============  ==============  ===================

Both 12 and 14 um meet the rule on the distance to the grid point. The
cells of a group, though, spread up to half a pitch from their point, and
14 um leaves 5 ps for that spread against 14 ps at 12 um, so the control
pitch is 12 um. On the spare database, the nearest spare NAND2x1 lies at most
16.5 um from any control cell, with medians of 4.8 to 7.7 um by unit
(scripts/check_spares.tcl, run spares_02), so the detour at 1.5 times is
at most 50 um and costs at most 85 ps. The 55
endpoints with less than 100 ps, of which the worst control paths keep
about 40 ps, are fixed by rewiring their existing gates, not by an added
stage. The other regions take twice the pitch, since fixes there are rarer.

19.4 Grid
---------

One lattice of 12 um is centred in the core. Its points serve inside the
control regions, and every second point in x and in y serves outside them.
Each control region is the box of the middle 90 % of its unit's cells, in x
and in y, widened by half a pitch. Points are skipped inside a macro or its
2 um halo and where no row stands (the channel between the CM columns and
the row pieces dropped beside the macros). A point within 4 um of a gcell
that was over capacity at the frozen layout's first global route (the
rotator band beside the PM pins) moves to the nearest place outside that
area. At 12 um no point falls there; at 20 um two would move.

Table 38 gives the grid (eco/spares_grid.tcl, build/spares/grid.txt, run
spares_02).

.. table:: Table 38. Spare grid

   ==========================  ====================
   Figure                      Value
   ==========================  ====================
   grid points served          90 (39 control, 51
                               other, of which 48
                               RVT)
   points skipped              48
   points moved                0
   spare cells                 1,440, of which 180
                               flip-flops
   spare area                  202.1 um2, 1.61 % of
                               the cell area
   ==========================  ====================

The map of the groups is runs/pictures/spares_02_cells.png.

19.5 Names, ties and fixes
--------------------------

Every spare cell is spare_<group>_<kind>_<index>, with the group number of
three digits (for example spare_017_nand2_1), and the tie nets are
spare_<group>_tie_lo and spare_<group>_tie_hi. The tie cells abut a cell of
their group (TIELOx1 the first OAI22x1, TIEHIx1 the NAND3x1), so the tie
nets stay within the group. Every input of a spare is tied as Table 34
gives, every output is open, and every spare is dont_touch and fixed. A
spare flip-flop has its clock, scan enable, scan input and data on tie_lo,
so the clock tree gains no sink and the scan chains keep their lengths.

A fix cuts the tie wire at the spare's input pin and routes the new
connections in metal. A fix that uses a spare flip-flop connects its clock
pin to an ungated clk_core leaf buffer near the group (found from the clock
pins of the register file's counters or the scheduler's iteration
register), and stitches its scan input and output into a clk_core chain
between two flip-flops of the same leaf, so that the chain stays on one
clock. The chain then grows by one flip-flop, which the tester's load
length must follow.

19.6 Spare stage
----------------

The stage is a script on release 1.3's routed database (build/eco2/final),
with a database saved after each step:

1. The grid script reads the floorplan (macros, halos, rows, the control
   units' cells) and the frozen layout's first congestion report, and
   writes the grid points and their groups (eco/spares_grid.tcl).
2. The fillers are removed and every start cell, tap and macro is locked.
   Each group takes the free sites nearest its grid point. A cell takes
   only sites where no existing M2 wire crosses its row, since its pins are
   reached on M2; the flip-flop, too wide to find such sites in the register
   file, needs only its own M2 tracks clear. Every cell centre lies within
   half the pitch of the grid point in x and in y, or the step stops
   (eco/spares_place.tcl).
3. In a scratch session every existing net is held as special wiring, shape
   by shape, and the tie nets are routed alone. The router moves routed
   neighbours even when they are fixed or dont_touch, and this keeps it from
   touching them (eco/spares_route.tcl).
4. The tie wires are spliced into the database of step 2, and the router's
   rule check runs on the whole layout (eco/spares_splice.tcl).
5. The rows are filled again, and the GDS is merged.

No repair step runs. The netlist with the spares is proved equal to the
patched RTL, where the spares, which drive nothing, are not observable.

19.7 Results
------------

Table 39 gives the spare database's figures beside release 1.3's.

.. table:: Table 39. Results of the spare stage

   =======================================  ================  ================  ==========
   Figure                                   Release 1.3       Spare database    Runs
   =======================================  ================  ================  ==========
   cells added / removed / resized / moved  \-                1,440 / 0 / 0 /   spares_02
                                                              0
   nets rerouted                            \-                180 (the tie      spares_02
                                                              nets)
   setup slack at SS, routed                +39.8 ps          +39.5 ps          eco2_02,
                                                                                spares_02
   largest move of a path class, setup SS   \-                0.3 ps            spares_02
   and hold FF
   hold slack at FF, routed                 +16.0 ps          +16.0 ps          eco2_02,
                                                                                spares_02
   static IR drop, VDD / VSS                1.52 / 1.45 %     1.52 / 1.45 %     eco2_02,
                                                                                spares_02
   power at the workload, TT                114.5 mW          114.5 mW          eco2_02,
                                                                                spares_02
   leakage of the spares, TT                \-                0.96 uW           spares_02
   banned cells in netlist and GDS          0 / 0             0 / 0             eco2_02,
                                                                                spares_02
   =======================================  ================  ================  ==========


20. Ready in reset
==================

20.1 Change
-----------

The ingest's ready register, which drives llr_ready, is cleared by the
core's synchronized reset and also by reset_early of the core reset
synchronizer, the output of its first ordinary flip-flop. In scan_mode
reset_early follows the reset input, as the synchronized reset does.
llr_ready is therefore low from the third rising edge of clk_core after
rst_core_n falls, the first edge at which the synchronized reset is
asserted, so no beat is transferred at an edge at which the ingest is in
reset. After the reset input rises, the register stays clear until the
synchronized reset is released, so the release is not changed.

The register port captures a request only in registers that rst_reg_n
resets, so it accepts none at an edge at which it is in reset, and a write
accepted before then takes effect or not (interface document, section 7).
The stream
port sends, and a beat transferred at the third edge is one that the output
stage offered before the reset and belongs to the packet that the reset
ends (interface document, section 7).

20.2 Levels
-----------

The change is two patches in eco/, one to the RTL and one to the bench
(eco/README.rst, section 7). Table 40 gives how each level takes it.

.. table:: Table 40. Levels and the ready-in-reset change

   =================  ==========================================================
   Level              Change
   =================  ==========================================================
   dtmb_fec           none: release 1.0's RTL, llr_ready low from the fourth edge
   dtmb_fec_eco       none: release 1.0's RTL, llr_ready low from the fourth edge
   dtmb_fec_1g25      synthesized and laid out afresh from the patched RTL
                      (section 16)
   dtmb_fec_compact   synthesized and laid out afresh from the patched RTL
                      (section 17)
   dtmb_fec_eco2      the ready register's fan-in cone copied in the ECO stage
                      beside the ITER_MONITOR cones (section 18.5)
   dtmb_fec_spares    the spare stage on that database (section 19.6)
   =================  ==========================================================


20.3 Results
------------

Run ready_01 signed off the iteration-monitor ECO and the spare database,
and run roots_01 the grade and the derivative, each with the change and
with scan_en timed in the shift mode. Table 41 gives their worst slack
beside that of the layouts before the change (runs grade_02, compact_02,
eco2_02 and spares_02).

.. table:: Table 41. Worst slack with the ready-in-reset change (ps)

   =================  ========  ================  ================  ================
   Level              Run       Setup SS,         scan_en setup,    Hold FF,
                                before / after    SS / FF           before / after
   =================  ========  ================  ================  ================
   dtmb_fec_1g25      roots_01  +44.9 / +29.6     +4,826 / +5,399   +17.3 / +12.3
   dtmb_fec_compact   roots_01  +94.5 / +93.7     +4,666 / +5,340   +18.6 / +15.1
   dtmb_fec_eco2      ready_01  +39.8 / +39.5     +3,870 / +4,984   +16.0 / +15.6
   dtmb_fec_spares    ready_01  +39.5 / +39.4     +3,869 / +4,982   +16.0 / +15.6
   =================  ========  ================  ================  ================

The grade keeps 29.6 ps of setup at SS, on the path from llr_data[62] into
the ingest. The ECO levels' LLR input paths lose 65.7 ps of setup, because
the ready register's copied cone reads llr_valid, llr_channel and
llr_frame_start through port buffers of its own, and keep 53.2 ps. Hold of
scan_en at FF is at least 27.3 ps.
