=====================
dtmb_fec interface
=====================

dtmb_fec takes channel LLRs of four DTMB channels one block column per beat,
decodes each LDPC codeword, corrects and descrambles its BCH codewords and sends
the transport-stream bytes of each codeword as one AXI4-Stream packet. Settings
and counters sit behind a 32-bit four-phase register port. A 288-bit bus of the
neighbouring demapper cluster passes through the block in two register stages.
The decoding that produces the packets is given in the dtmb_fec
specification.


1. Ports
========

Table 1 lists every port. A budget is the part of the clock period used
outside the block. An input arrives at most the budget after the clock edge,
and an output must arrive at the pin the budget before the next edge. Both
count from the mean arrival of the clock at the block's registers, and the
minimum delay outside is 0 for hold. Every input is timed with a BUFx4 driver
and every output with a 10 fF load.

.. table:: Table 1. Ports

   ================= ==== ===== ========= ====== ======== ===============================================
   Port              Dir  Width Clock     Edge   Budget   Function
   ================= ==== ===== ========= ====== ======== ===============================================
   clk_core          in   1               south           core clock, 909 ps
   rst_core_n        in   1               south  async    core reset, active low
   clk_fab           in   1               south           memory fabric clock, 1.25 ns
   clk_reg           in   1               east            register clock, 10 ns
   rst_reg_n         in   1               east   async    register-port reset, active low
   llr_valid         in   1     clk_core  west   360 ps   beat offered
   llr_ready         out  1     clk_core  west   360 ps   beat taken when llr_valid is also high
   llr_data          in   635   clk_core  west   360 ps   127 LLRs of one block column
   llr_channel       in   2     clk_core  west   360 ps   channel 0 to 3
   llr_rate          in   2     clk_core  west   360 ps   code rate
   llr_qam           in   3     clk_core  west   360 ps   constellation
   llr_frame_start   in   1     clk_core  west   360 ps   beat 0 of a codeword that begins a frame group
   ts_tvalid         out  1     clk_core  east   410 ps   stream beat offered
   ts_tready         in   1     clk_core  east   410 ps   stream beat taken when ts_tvalid is also high
   ts_tdata          out  128   clk_core  east   410 ps   16 packet bytes
   ts_tkeep          out  16    clk_core  east   410 ps   bytes present
   ts_tlast          out  1     clk_core  east   410 ps   last beat of a packet
   ts_tid            out  2     clk_core  east   410 ps   channel of the packet
   ts_tuser          out  1     clk_core  east   410 ps   beat holds a byte of a failed BCH codeword
   reg_req           in   1     clk_reg   east   4 ns     request
   reg_we            in   1     clk_reg   east   4 ns     write when high, read when low
   reg_addr          in   8     clk_reg   east   4 ns     byte address, bits [1:0] ignored
   reg_wdata         in   32    clk_reg   east   4 ns     write data
   reg_ack           out  1     clk_reg   east   4 ns     acknowledge
   reg_rdata         out  32    clk_reg   east   4 ns     read data
   pass_in           in   288   clk_fab   south  650 ps   demapper DRAM write bus in
   pass_out          out  288   clk_fab   north  650 ps   the same bus, two clk_fab cycles later
   scan_en           in   1     every     east   40 %     scan shift enable
   scan_mode         in   1     every     east   40 %     scan test mode
   scan_in           in   8     chain     east   40 %     chain inputs
   scan_out          out  8     chain     east   40 %     chain outputs
   ================= ==== ===== ========= ====== ======== ===============================================

The scan budgets are 40 % of the period of the clock named, which is 10 ns in
shift mode. The three clocks are asynchronous to each other. Each may run at
any frequency up to its rated one, in any ratio to the others. Only the cycle
bounds of section 4.3 assume the rated periods. Every output port is driven
directly by a flip-flop of its clock, with no logic after it. The exception is
scan_out, which is 0 in the RTL and comes from the last flip-flop of its chain
after stitching. The LLR and stream inputs are sampled
on the rising edge of clk_core, and the register-port inputs on the rising
edge of clk_reg.

The block has two modes. In the functional mode scan_en and scan_mode are 0.
In the shift mode scan_mode is 1, scan_en is 1 to shift and 0 to capture, and
every clock runs at 10 ns. The rest of this
document describes the functional mode, except section 6.


2. LLR ingest
=============

2.1 Beat format
---------------

An LDPC codeword has 59 block columns of 127 bits, 7,493 bits in all. Codeword
bit n (0 to 7,492) is column n div 127, position n mod 127. A codeword arrives as
59 beats, and beat b carries column b. Table 2 gives the content of one beat.

.. table:: Table 2. LLR beat

   ================ ============================================================================
   Field            Content
   ================ ============================================================================
   llr_data         LLR i of the beat is llr_data[5i+4:5i] (i = 0 to 126) and belongs to position i
   LLR value        5-bit two's complement, -16 to +15, positive for a transmitted 0
   llr_channel      channel of the codeword, the same on all 59 beats
   llr_rate         0 for rate 0.4, 1 for 0.6, 2 for 0.8, 3 reserved
   llr_qam          0 4QAM-NR, 1 4QAM, 2 16QAM, 3 32QAM, 4 64QAM, 5 to 7 reserved
   llr_frame_start  high on beat 0 of a codeword that begins a frame group
   ================ ============================================================================

The information columns are 0 to K-1, with K = 24, 36 and 48 at rates 0.4, 0.6
and 0.8. The first five positions (0 to 4) of column K are punctured. The
ingest sets their LLRs to 0 whatever the beat carries. llr_rate, llr_qam and
llr_frame_start are taken from beat 0 and ignored on beats 1 to 58, except
that llr_frame_start on a later beat restarts the codeword (section 2.4).

A frame group holds G codewords of one channel, and llr_frame_start marks the
first of them. Frame starts that fall inside a codeword are not signalled.
Table 3 gives G for each constellation.

.. table:: Table 3. Codewords per frame group

   ======= ======= === ==========================================
   llr_qam Name    G   Frame group
   ======= ======= === ==========================================
   0       4QAM-NR 1   one codeword over two frames, rate 0.8 only
   1       4QAM    1   one codeword per frame
   2       16QAM   2   two codewords per frame
   3       32QAM   5   five codewords over two frames
   4       64QAM   3   three codewords per frame
   ======= ======= === ==========================================

2.2 Handshake
-------------

A beat is transferred on a rising edge of clk_core at which llr_valid and
llr_ready are both high. llr_ready does not depend on llr_valid or on the beat
offered. The sender may change or withdraw a beat that has not been taken.

llr_ready is low while the core is in reset. Out of reset it is high at every
beat 1 to 58 of a codeword, whether the codeword is being loaded or discarded,
so a codeword can arrive in 59 consecutive cycles. Before any other beat (beat
0, or a beat while hunting) llr_ready is high only when the decoder holds no
codeword and fewer than ten codewords hold hard-decision slots, so that a whole
codeword could be loaded. This holds also for a beat 0 whose codeword is then
discarded. Before beat 0 and while hunting, llr_ready is high within four
clk_core cycles whenever the decoder holds no codeword and fewer than ten
codewords hold slots. The decoder is free, holding no codeword, from the
clk_core cycle in which STATUS[4] falls. This is before the counters take the
codeword's verdicts.

2.3 Alignment
-------------

The ingest counts 59 beats per codeword. After a core reset, and whenever the
count is lost, it hunts. While hunting it discards beats one by one until a
beat carries llr_frame_start, and that beat is beat 0 of a codeword. Beats
discarded while hunting are not counted as errors.

Each channel has a position-valid flag, the constellation stored at its last
frame start and the index k of its current codeword in the frame group. All
four flags are cleared by a core reset and whenever the count is lost. A
channel's flag is set only by a beat 0 of that channel that carries
llr_frame_start. While the flag is clear, the channel's codewords are
discarded whole, so a channel is never decoded from an unknown frame position.

At beat 0 of a codeword of channel c, the first rule of Table 4 that applies
is taken. A codeword discarded whole is accepted beat by beat (59 beats) and
leaves no trace beyond the flag and the error count.

.. list-table:: Table 4. Rules at beat 0 of channel c, in order
   :header-rows: 1
   :widths: 5 50 35 10

   * - No.
     - Condition
     - Action
     - Error
   * - 1
     - channel c disabled in CONTROL
     - discard, clear flag c
     - no
   * - 2
     - llr_rate 3, llr_qam 5 to 7, or 4QAM-NR at a rate other than 0.8
     - discard, clear flag c
     - +1
   * - 3
     - llr_frame_start high
     - k = 0, store llr_qam, set flag c, load
     - no
   * - 4
     - flag c clear
     - discard
     - no
   * - 5
     - k+1 equals G of the stored constellation, or llr_qam differs from it
     - clear flag c, discard
     - +1
   * - 6
     - none of the above
     - k = k+1, load
     - no

Rule 5 covers a frame start that was due and did not come. The code rate is
taken from each codeword's own beat 0 and is not compared with earlier
codewords. Every codeword of a frame group has the same code rate. Where it
changes inside a group, the scrambler indices of the group's later codewords
are free.

2.4 Loss of count
-----------------

At a beat 1 to 58, the beat is checked against beat 0 of its codeword. The
check applies to codewords being loaded and to codewords being discarded. A
beat whose llr_channel differs from beat 0's, or that carries llr_frame_start,
has the effects listed below.

* The partial codeword is dropped, and the error count increases by 1.
* Every position-valid flag is cleared.
* A dropped codeword that was being loaded frees the decoder and releases its
  hard-decision slot.
* With llr_frame_start the beat is beat 0 of a new codeword, and Table 4
  applies to it. Otherwise the ingest hunts and the beat is discarded.

A beat that drops a codeword and then meets rule 2 or rule 5 of Table 4 counts
two errors.

2.5 Settings taken at beat 0
----------------------------

The channel enables, MAX_ITER and MIN_ITER are sampled at the transfer of beat
0 of each codeword and apply to that codeword. A register write that has been
acknowledged applies to every codeword whose beat 0 is transferred after
reg_ack rises.


3. Transport-stream output
==========================

3.1 Packet format
-----------------

Every codeword that is loaded gives one packet, and packets leave in the order
in which their beat 0 was accepted. The packet holds the data bits of the BCH
codewords 0 to nb-1 of the codeword, with nb = K/6, after the correction and
the descrambling given in the dtmb_fec specification (sections 3.3 and 2.3).
BCH codeword b holds bits c_0 to c_761, where c_j is codeword bit 762b + j.
Bits c_0 to c_751 are data and give 94 bytes. Byte m of BCH codeword b is
packet byte 94b + m and holds c_(8m) to c_(8m+7), with c_(8m) in bit 7 (the
most significant bit).

Packet byte q is sent in beat q div 16 on ts_tdata[8r+7:8r], with r = q mod
16, so the first byte of a beat is ts_tdata[7:0]. Table 5 gives the packet
sizes.

.. table:: Table 5. Packets

   ====== ==== ==== ====== ===== ====================
   Rate   K    nb   Bytes  Beats ts_tkeep, last beat
   ====== ==== ==== ====== ===== ====================
   0.4    24   4    376    24    0x00FF
   0.6    36   6    564    36    0x000F
   0.8    48   8    752    47    0xFFFF
   ====== ==== ==== ====== ===== ====================

The sideband of every beat is given below:

* ts_tkeep is 0xFFFF on every beat but the last, and marks the bytes present
  on the last beat as Table 5 gives. Bytes with ts_tkeep 0 are driven 0.
* ts_tlast is high on the last beat of the packet only.
* ts_tid is the channel of the codeword on every beat of its packet.
* ts_tuser is high on every beat that holds at least one byte of a BCH
  codeword whose verdict is failed.

A failed BCH codeword is sent uncorrected and descrambled like the others. A
corrected BCH codeword has one bit inverted, which changes a packet byte only
when the bit is a data bit. No frame-start flag is sent.

3.2 Handshake and back-pressure
-------------------------------

A beat is transferred on a rising edge of clk_core at which ts_tvalid and
ts_tready are both high. Once ts_tvalid is high, it stays high and every stream
output stays unchanged until the beat is transferred. The only exception is a
core reset (section 7). ts_tvalid may be low between the beats of a packet.
The block does not wait for ts_tready before raising ts_tvalid.

While ts_tready is low, decoding goes on and the hard-decision buffer fills. A
codeword holds its slot from the transfer of its beat 0 until the last beat of
its packet is transferred. With ten slots held, llr_ready stays low at the
next beat 0 (section 2.2), so at most ten codewords are held in the block.


4. Registers
============

4.1 Register map
----------------

The registers are in clk_core and are reached through the register port
(section 4.3). Addresses are byte addresses, and reg_addr[1:0] is ignored.
Unmapped addresses read 0 and ignore writes. Bits that Table 6 does not name
read 0 and ignore writes. Table 6 gives the register map.

.. table:: Table 6. Register map

   ======== =============== ================= ============ ==========================================================
   Address  Name            Access            Reset        Content
   ======== =============== ================= ============ ==========================================================
   0x00     ID              RO                0xD7B0_FEC1  constant
   0x04     CONTROL         RW                0x0000_000F  [3:0] channel enables, bit c for channel c
   0x08     ITERATION       RW                0x0000_020C  [3:0] MAX_ITER, [11:8] MIN_ITER
   0x0C     STATUS          RO                0x0000_0000  [3:0] codewords holding slots (0 to 10), [4] decoder busy
   0x10     INGEST_ERRORS   RW, write clears  0x0000_0000  ingest error count
   0x20+4c  CORRECTED[c]    RW, write clears  0x0000_0000  BCH codewords of channel c corrected (c = 0 to 3)
   0x30+4c  FAILED[c]       RW, write clears  0x0000_0000  BCH codewords of channel c failed (c = 0 to 3)
   0x40+4c  ITER_MONITOR[c] RW, write clears  0x0000_0000  [3:0] LAST, [11:8] PEAK of channel c (c = 0 to 3),
                                                           level dtmb_fec_eco2 only
   ======== =============== ================= ============ ==========================================================

A write to a read-only register is ignored and acknowledged. A register reads
back the value written. MAX_ITER applies as 1 when it holds 0 and as 12 when it
holds more than 12. Decoding stops at the latest after MAX_ITER iterations, and
it stops on a zero BCH syndrome only after MIN_ITER iterations.

STATUS[3:0] counts the codewords that hold a hard-decision slot, from the
transfer of beat 0 of a codeword being loaded until the last beat of its packet
is transferred. STATUS[4] is high while the decoder runs iterations on a
codeword.

ITER_MONITOR[c] exists only in the level dtmb_fec_eco2 (release 1.3). In the
levels dtmb_fec, dtmb_fec_eco, dtmb_fec_1g25 and dtmb_fec_compact the addresses
0x40 to 0x4C are unmapped and read 0 like every other unmapped address. The
unmapped words are 0x14 to 0x1C and 0x50 to 0xFC in dtmb_fec_eco2, and 0x14 to
0x1C and 0x40 to 0xFC in the other levels, so 0x50 is the first unmapped word
after ITER_MONITOR[3].

4.2 Counters
------------

INGEST_ERRORS counts the events of sections 2.3 and 2.4 that Table 4 and the
list mark as errors. An ingest error is counted at the second rising edge of
clk_core after the edge that transfers its beat. CORRECTED[c] and FAILED[c]
count the BCH codewords of channel c by verdict. They increase when a
codeword's decoding ends, by the number of its BCH codewords with that
verdict, all at once, before ts_tvalid rises for the first beat of its packet.
Every counter is 32 bits and saturates at 0xFFFF_FFFF. A write of any
value clears a counter.

ITER_MONITOR[c] follows the iterations of channel c. LAST is the number of
iterations n run on the channel's last decoded codeword, counting the one in
which decoding stopped, and PEAK is the largest LAST since the register was
last cleared. Every codeword that is decoded updates the register of its own
channel once, in the clk_core cycle in which CORRECTED[c] and FAILED[c] take
its verdicts. LAST then becomes n and PEAK becomes the larger of PEAK and n, so
a host that sees the counters move reads LAST of the same codeword. A codeword
dropped or discarded at ingest (sections 2.3 and 2.4) is never decoded and
gives no update. MAX_ITER applies as 1 when it holds 0 and as 12 above 12
(section 4.1), so n lies in 1 to 12 and PEAK is never 0 after an update. A
write of any value clears both fields.

4.3 Register-port handshake
---------------------------

The port uses a four-phase handshake, and the phases are given below:

1. The requester sets reg_we, reg_addr and reg_wdata and raises reg_req. It
   holds all four unchanged until reg_ack rises.
2. The block performs the access in clk_core and raises reg_ack. For a read,
   reg_rdata holds the read data while reg_ack is high.
3. The requester drops reg_req.
4. The block drops reg_ack after reg_req has fallen. The requester raises
   reg_req for the next access only after reg_ack is low.

reg_rdata is 0 while reg_ack is low and during the acknowledge of a write. With
the clocks at their rated periods and both domains out of reset, reg_ack is
high at the latest at the eighth rising edge of clk_reg after the first edge
that samples reg_req high, and low at the latest at the eighth after the first
edge that samples it low. A read returns the value that the register holds at
the start of the clk_core cycle in which the access is performed. A write has
taken effect when reg_ack rises, so a following read returns it.


5. Pass-through
===============

pass_out repeats pass_in two clk_fab cycles later. The bus passes two register
stages in clk_fab, has no reset and is not affected by either reset of the
block. From the second rising edge of clk_fab after power-up, pass_out holds
the value that pass_in had at the rising edge two cycles earlier. The block
gives the bus no meaning.


6. Scan
=======

The eight scan chains run from scan_in[i] to scan_out[i]. Chains 0 to 5 are in
clk_core, chain 6 in clk_fab and chain 7 in clk_reg, and no chain crosses
between clocks. The chains are stitched in the layout. In the RTL scan_in is
unused and scan_out is 0.

In the shift mode scan_mode is 1 and every clock runs at 10 ns. scan_en is 1
while the chains shift and 0 in a capture cycle. With scan_mode high the synchronized reset of each domain follows its reset
input directly, so the tester controls rst_core_n and rst_reg_n as ordinary
inputs. Every clock gate is enabled while scan_en is high. The flip-flops of
the reset synchronizers are not in a chain.


7. Resets
=========

rst_core_n resets the clk_core domain and rst_reg_n the register port. Both
are asynchronous inputs, and each is synchronized into its clock, so its
assertion and its release both reach the logic on a clock edge. A reset held
low for at least two cycles of its domain's clock resets the domain fully. The
pass-through has no reset.

No port accepts a transfer while the logic behind it is in reset. After
rst_core_n falls, llr_ready is low from the third rising edge of clk_core, the
first at which the core's synchronized reset is asserted, and ts_tvalid from
the fourth at the latest. After rst_reg_n falls, reg_ack and reg_rdata are low
from the fourth rising edge of clk_reg at the latest. Beats taken at the LLR
port at the first and second edges are lost with the reset. Stream beats
transferred before the fourth edge belong to the packet that the reset ends.
Release 1.0's databases (dtmb_fec and dtmb_fec_eco) lower llr_ready one edge
later, from the fourth. After the reset input rises,
no transfer is accepted before the fourth rising edge of the domain's clock,
and llr_ready is high from the eighth rising edge of clk_core at the latest.
A register request is held by the requester and served once the register
port and the core are both out of reset. An output is low (or high) from the
Nth rising edge when it has that value as sampled at the Nth edge and at every
later one while the condition lasts.

Table 7 gives what a reset of each domain alone does.

.. list-table:: Table 7. Reset of one domain alone
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - rst_core_n alone
     - Decoding stops. The codeword being loaded and every buffered codeword
       are discarded, and a packet in progress ends without ts_tlast. CONTROL,
       ITERATION, STATUS and every counter return to their reset values. All
       position-valid flags clear and the ingest hunts. The pass-through and
       the register port's handshake are not affected.
   * - rst_core_n alone, effect on a register access
     - An access not yet performed waits and is performed after the core
       reset ends, so a write lands on the reset values. An access already
       performed completes with its read data, and its write is replaced by
       the reset value.
   * - rst_core_n alone, effect on ITER_MONITOR[c] (dtmb_fec_eco2)
     - LAST and PEAK return to 0. A codeword whose decoding ended before the
       reset and whose verdicts had not yet reached the counters gives no
       update.
   * - rst_reg_n alone
     - The handshake in progress is dropped, and reg_ack and reg_rdata go
       low. A write in flight takes effect or not, and a read in flight is
       lost. Registers, counters, decoding, the stream and the pass-through
       are not affected.
   * - rst_reg_n alone, effect on ITER_MONITOR[c] (dtmb_fec_eco2)
     - LAST and PEAK keep their values, as the counters do. A clear in
       flight takes effect or not, like any write.
   * - none (pass-through)
     - With clk_fab running from power-up, pass_out holds the value of
       pass_in of two cycles earlier from the second rising edge of clk_fab.

After rst_reg_n alone the requester starts again at phase 1 of section 4.3.
It must not assume that a write dropped by the reset took effect.


8. Requests that meet
=====================

Table 8 gives the outcome wherever two requests can meet on one register or
resource.

.. list-table:: Table 8. Requests on one register or resource
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to a counter and a counted event in the same clk_core cycle
     - The counter is cleared and the event counts after the clear, so the
       counter then holds the event's increment.
   * - Read of a counter and a counted event in the same clk_core cycle
     - The read returns the value before the event.
   * - Counted event at 0xFFFF_FFFF
     - The counter stays at 0xFFFF_FFFF.
   * - Write to ITER_MONITOR[c] and an update of it in the same clk_core
       cycle
     - The clear comes first, so LAST and PEAK both hold the codeword's n.
   * - Read of ITER_MONITOR[c] and an update of it in the same clk_core cycle
     - The read returns the value before the update.
   * - Write to CONTROL or ITERATION and beat 0 in the same clk_core cycle
     - Beat 0 samples the value before the write. The write applies from the
       next beat 0 (section 2.5).
   * - Channel enable cleared
     - Codewords of that channel already accepted are decoded and sent. Its
       next codeword is discarded whole and its flag cleared.
   * - Channel enable set again
     - The channel's codewords are discarded until its next frame start.
   * - Register access during a core reset
     - The access waits and is performed after the reset ends (Table 7).
   * - Register access during a register-port reset
     - The access is dropped, and a write takes effect or not (Table 7).
   * - Access in the first cycle after either reset ends
     - The access is served once the synchronized resets have released
       (section 7).
   * - Hard-decision buffer full
     - llr_ready stays low at beat 0 until the last beat of the oldest packet
       is transferred. The decoder never waits for a slot.
   * - Decoder busy
     - llr_ready stays low at beat 0 until the decoder is free (section 2.2).
       Beats 1 to 58 of a codeword are never held.
   * - ts_tready low
     - The beat is held with every stream output unchanged. Decoding goes on
       until the buffer is full.
   * - Core reset with ts_tready low
     - ts_tvalid falls without a transfer, and the packet ends without
       ts_tlast.
   * - Two error events on one beat
     - Both are counted.

The order of other requests that cross the register port is free. The
requester cannot place an access on a given clk_core cycle, so a read during
traffic returns one of the values that the register takes between reg_req
rising and reg_ack rising.


9. Integration notes
====================

The following points concern the chip around the block:

* rst_core_n is the reset of the AXI4-Stream interface. A core reset can end a
  packet without ts_tlast, so the receiving port of the stream mux must be
  reset with rst_core_n.
* After a core reset the ingest discards beats until a frame start, and each
  channel's codewords until its own frame start. The demapper needs no
  restart and may go on from any beat.
* The register requester should be reset by rst_reg_n, so that it starts at
  phase 1 when the port does.
* clk_fab runs during the chip's reset. The pass-through has no reset and
  holds what the demapper drives within two clk_fab cycles.
* The three clocks need no phase relation. rst_core_n and rst_reg_n may be
  asserted and released at any time.
* In the functional mode scan_en and scan_mode must be tied to 0.
