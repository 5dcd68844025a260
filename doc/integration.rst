.. ---------------------------------------------------------------------------
.. integration.rst : chip integration notes for dtmb_fec
.. ---------------------------------------------------------------------------

==========================
dtmb_fec integration notes
==========================

dtmb_fec is the DTMB forward-error-correction back end of four channels, one
flat ASAP7 block with ten SRAM macros whose decoder runs at 1.1 GHz. The chip
carries eight instances, one for each group of four of its 32 channels. Each
instance takes its channels' LLRs on the west edge, sends transport-stream
packets and serves its register port on the east edge, and passes the 288-bit
DRAM write bus of the demapper cluster from its south edge to its north edge.
The ports and their behaviour are given in the dtmb_fec interface document,
and the design in the dtmb_fec specification.

These notes give the figures of both databases of the block, each under
the run that measured it. The frozen design was signed off on the original
kit in run final_01, and run final_02 repeated that sign-off with the same
figures. The kit-update ECO database was signed off on the updated kit in run
eco_02, and the block's own checks on that database carry the same label.
The views handed to the chip are built from the ECO database. The ECO keeps
the frozen design's ports, pins, pin order, outline and clock tree
(specification, section 13), and the frozen check of run eco_02 found none of
them changed, so sections 2 to 4 hold for both databases. Section 13 gives
the 1.25 GHz grade, a second layout of the block on the updated kit, and
section 14 the compact derivative, a smaller footprint of the 1.1 GHz block.


1. Outline
==========

Table 1 gives the outline of one instance.

.. table:: Table 1. Outline

   ==================  ===================================================  ==============
   Figure              Frozen design, final_01                              ECO, eco_02
   ==================  ===================================================  ==============
   Die (outline)       240.192 um x 222.480 um, 53,438 um2                  same
   Core                235.872 um x 218.160 um, 2.16 um inside the die      same
   Macros              four fakeram7_64x256 and six fakeram_256x128,        same
                       14,651 um2
   Utilization         48.0 % at the start, 50.9 % placed                   52.8 % placed
   Standard cells      76,147 in the routed netlist                         85,283
   Signal layers       M1 to M7, with M1 only inside the cells' pins        same
   Supply layers       M8 and M9 mesh, VDD and VSS pins on M9               same
   Pins                1,469 signal pins, VDD, VSS                          same
   ==================  ===================================================  ==============

The ECO adds cells where it replaced the kit's banned cells and repaired
timing, so only the cell count and the utilization change.

The die is the block's boundary, and its origin is the south-west corner.
All coordinates in these notes are taken from that corner.


2. Placement of the instances
=============================

2.1 Orientation and chain
-------------------------

All instances are placed in R0. pass_out[i] on the north edge stands at the
same x and on the same layer as pass_in[i] on the south edge. Instances that
the write bus passes in turn therefore stand in one column at the same x, and
the bus crosses the gap between two of them as 288 straight wires, the even
bits on M5 and the odd bits on M7. The demapper cluster drives pass_in of the
southernmost instance of a chain and takes pass_out of the northernmost.
Mirroring would move the LLR input off the west edge or turn the bus to run
north to south, and it would move the supply straps against the bumps that
the IR figure assumes (section 8).

2.2 Spacing
-----------

Instances cannot abut. clk_fab, rst_core_n and clk_core enter on the south
edge, which faces the north edge of the instance below, so the top needs a
channel between two instances of a column to reach these three pins. Side by
side, the east pins of one instance (``ts_*``, ``reg_*``, ``scan_*``) would
meet the west pins (``llr_*``) of the next, and both groups need wires to the
demapper cluster, the stream mux and the register bus.

The bumps that the IR analysis assumes repeat every 43.2 um for each net. An
instance whose origin lies a whole number of bump pitches from that of
another sees the same bumps, so the instance pitch is a multiple of 43.2 um in
both directions. Table 2 gives the smallest pitches. Any other placement needs
an IR analysis of the top with the real bump positions.

.. table:: Table 2. Instance pitch

   ===========  ========  ============  ==========================
   Direction    Pitch     Bump pitches  Channel between instances
   ===========  ========  ============  ==========================
   y (column)   259.2 um  6             36.72 um
   x (row)      259.2 um  6             19.01 um
   x (row)      302.4 um  7             62.21 um
   ===========  ========  ============  ==========================

The channel between two columns carries the LLR bus of one instance and the
stream, register and scan wires of the other. The top sizes it for those
wires, in steps of 43.2 um.

2.3 Connections
---------------

Table 3 lists what the top connects to each instance.

.. table:: Table 3. Connections of one instance

   ================================  ======  ==========================================
   Connection                        Edge    Other end
   ================================  ======  ==========================================
   llr_* (645 pins)                  west    demapper cluster, the instance's channels
   ts_* (150 pins)                   east    stream mux, one port for each instance
   reg_* (75 pins)                   east    register bus requester
   clk_reg, rst_reg_n                east    register clock and its reset
   scan_* (18 pins)                  east    tester, or 0 in the functional mode
   clk_core, rst_core_n              south   core clock and its reset
   clk_fab                           south   memory fabric clock
   pass_in (288 pins)                south   pass_out of the instance below, or the
                                             demapper cluster
   pass_out (288 pins)               north   pass_in of the instance above, or the
                                             demapper cluster
   VDD, VSS                          top     bumps on the M9 straps (section 8)
   ================================  ======  ==========================================


3. Keep-out
===========

The block uses all layers from M1 to M9 inside its outline. Table 4 gives the
distance from the outline to the nearest shape of each kind, measured on the
routed database of run final_01.

.. table:: Table 4. Shapes near the outline

   ================================  ==========  ===========================================
   Shapes                            Layers      Distance from the outline
   ================================  ==========  ===========================================
   signal pins                       M4 to M7    0, each pin 84 nm (M4, M5) or 70 nm (M6,
                                                 M7) deep
   signal wires                      M2 to M7    0, they run in the margin up to the outline
   cells, macros, rails, straps      M1 to M7    2.151 um, at the core's edge
   M8 straps                         M8          3.888 um west, 3.232 um east, 5.36 um
                                                 south, 7.12 um north
   M9 straps and supply pins         M9          5.36 um west, 3.232 um east, 2.151 um
                                                 south and north
   ================================  ==========  ===========================================

The top places no cell and draws no shape inside the outline, and reaches the
block only at its signal pins and through the bumps on its M9 supply pins.
Outside the outline the top needs no placement halo, because the 2.16 um
margin inside the outline keeps the block's cells, wells and implants away from
the edge. The top's wires keep the kit's spacing from the block's pins and
from the obstructions of the abstract LEF, which reach the outline on M2 to
M7. On M8 and M9 all shapes of the block stay at least 2.151 um
inside the outline, more than the 1.0 um that the kit asks between wide wires
on these layers, so the top's supply rings and straps may run up to the
outline. The top does not cross the block with a grid of its own on M8 or M9.

In a column the M9 straps of two instances stand at the same x, so the top
can join them across the channel with straps of the same 1.6 um width (x
positions in section 8).


4. Pins
=======

The pin order file, flow/pin_order.cfg, places all ports and is copied into
the hand-off as pin_order.cfg. Each group in it names an edge, a stretch of
that edge and the pin layers, used in turn. The ports of a group are spread
evenly over the stretch in the order listed, west to east or south to north,
and the bits of a bus lowest first. The pass-through groups take the x range
of the posterior memory column, 22.03 um to 55.28 um. Table 5 gives the groups
in the file's order.

.. table:: Table 5. Pin groups

   =====  ==============  ========  =================================================  ====
   Edge   Stretch (um)    Layers    Ports in order                                     Pins
   =====  ==============  ========  =================================================  ====
   west   8.0 to 214.0    M4, M6    llr_valid, llr_ready, llr_frame_start,             645
                                    llr_channel, llr_rate, llr_qam, llr_data
   south  22.03 to 55.28  M5, M7    pass_in                                            288
   north  22.03 to 55.28  M5, M7    pass_out                                           288
   south  60.0 to 64.0    M5        clk_fab                                            1
   south  116.0 to 122.0  M5        rst_core_n, clk_core                               2
   east   20.0 to 118.0   M4, M6    ts_tvalid, ts_tready, ts_tlast, ts_tid,            150
                                    ts_tuser, ts_tkeep, ts_tdata
   east   126.0 to 186.0  M4, M6    reg_req, reg_we, reg_ack, reg_addr,                75
                                    reg_wdata, reg_rdata
   east   188.0 to 192.0  M4        clk_reg, rst_reg_n                                 2
   east   196.0 to 216.0  M4, M6    scan_en, scan_mode, scan_in, scan_out              18
   =====  ==============  ========  =================================================  ====

West and east pins lie on the horizontal layers M4 and M6, south and north
pins on the vertical layers M5 and M7. In the routed database of run final_01
all 288 pass_out pins stand exactly above their pass_in pins, on the same
layer, and the ECO database has the same pins (run eco_02).


5. Pass-through chain
=====================

5.1 Function
------------

The pass-through holds two 288-bit register stages on clk_fab, without reset.
Stage 1 stands in the rows south of PM0 and stage 2 in the rows north of PM3,
and the bus between them runs over the PM column on M5 and M7. pass_out
repeats pass_in two clk_fab cycles later, so a chain of N instances delays the
bus by 2N clk_fab cycles (2.5 ns for each instance).

5.2 Budgets
-----------

The specification gives the outside 650 ps of the 1,250 ps clk_fab period at
each edge, counted from the mean arrival of clk_fab at the block's registers.
With the 25 ps setup uncertainty this leaves 575 ps inside the block each
way. check_passthrough times all 288 paths of each edge on each routed
database, with the parasitics extracted as sign-off extracts them. Table 6
gives its margins and the time that the block uses, which is 575 ps less the
setup margin.

.. table:: Table 6. Pass-through timing (ps)

   ===================================  ========  ======
   Figure                               final_01  eco_02
   ===================================  ========  ======
   input, setup margin at SS            384.3     359.4
   input, time used inside at SS        190.7     215.6
   output, setup margin at SS           328.4     322.8
   output, time used inside at SS       246.6     252.2
   input, hold margin at SS             45.4      64.4
   input, hold margin at FF             9.8       18.6
   output, hold margin at SS            124.3     124.4
   output, hold margin at FF            57.0      57.2
   ===================================  ========  ======

5.3 Hop between two instances
-----------------------------

Between two instances of a chain there is no register of the top, so the two
budgets meet in one path, from stage 2 of instance n to stage 1 of instance
n+1. Of the 1,225 ps left after the setup uncertainty, the output of instance
n uses 252.2 ps and the input of instance n+1 uses 215.6 ps in the ECO
database (run eco_02). The top may therefore spend 757.2 ps on the hop. That
time covers the wire from pass_out to pass_in and any lateness of clk_fab at
instance n against instance n+1, both under the top's derate. The frozen
database left 787.7 ps (run final_01).

For hold the clock counts the other way. With 18.6 ps at the input and
57.2 ps at the output at FF (run eco_02), the hop holds with any wire delay
while clk_fab reaches instance n+1 no more than 75.8 ps after instance n
(66.8 ps in run final_01). The sum counts the 8 ps hold uncertainty of both
checks, once more than the hop needs. The top's clk_fab tree is therefore
balanced along each chain. The instances share one layout, so their clock
latencies cancel, and only the tree's skew at the clk_fab pins counts.

Note that the budgets alone leave only 1,250 - 25 - 2 x 575 = 75 ps for a
hop, because each block may use its whole 575 ps. The hop rests on the
measured figures of the database that the chip is built with, the eco_02
column of Table 6 for the hand-off, and the top times it with the ECO's
views as section 11.2 describes. At the two ends of a chain the demapper
cluster keeps the specification's 650 ps.


6. Clocks
=========

Table 7 lists the clocks. The three are asynchronous to each other and need
no phase relation at the chip. No clock is divided or generated inside the
block.

.. table:: Table 7. Clocks

   ========  ===================  =========================  ==============================================
   Clock     Period               Pin                        Domain
   ========  ===================  =========================  ==============================================
   clk_core  909 ps (1.1 GHz)     south, M5, x = 120.49 um   ingest, decoder, BCH unit, output stage,
                                                             registers and counters
   clk_fab   1,250 ps (800 MHz)   south, M5, x = 61.98 um    pass-through
   clk_reg   10 ns (100 MHz)      east, M4, y = 188.99 um    register port and its handshake
   ========  ===================  =========================  ==============================================

Each clock tree starts at its pin. The port budgets count from the mean
arrival of the clock at the block's registers, which lies the latency of
Table 8 after the pin. A register of the top that exchanges data with the
block must therefore see its clock at that mean arrival, or the top times the
ports with the Liberty views and propagated clocks, because the views' arcs
hold the latency (section 11.2). Table 8 gives the mean latency and the port
skew, which is the largest distance of a port register's clock arrival from
the mean. Sign-off holds the port skew to 5 % of the period.

.. table:: Table 8. Clock latency and port skew (ps)

   ========  ======  ========  ======  ========  ======  ==============  ==========
   Clock     Corner  Latency           Port skew         Port registers  Skew limit
   --------  ------  ----------------  ----------------  --------------  ----------
   \         \       final_01  eco_02  final_01  eco_02  \               \
   ========  ======  ========  ======  ========  ======  ==============  ==========
   clk_core  SS      302.0     306.9   10.7      11.7    802             45.5
   clk_core  TT      227.8     231.5   9.3       9.8     802             45.5
   clk_core  FF      185.6     188.6   9.7       9.5     802             45.5
   clk_fab   SS      191.3     195.9   1.6       1.6     576             62.5
   clk_fab   TT      151.0     154.6   1.5       1.5     576             62.5
   clk_fab   FF      127.7     130.7   1.6       1.6     576             62.5
   clk_reg   SS      59.9      60.5    0.3       0.4     49              500
   clk_reg   TT      44.0      44.4    0.3       0.3     49              500
   clk_reg   FF      35.4      35.7    0.3       0.4     49              500
   ========  ======  ========  ======  ========  ======  ==============  ==========

The clock trees are the frozen design's (the frozen check of run eco_02
counted no change), and the updated wire capacitance makes them up to 4.9 ps
slower at SS. The slew at the clock pins of the registers is at most 26.3 ps
at TT in run final_01 and 27.1 ps in run eco_02 (limit 60 ps).


7. Resets
=========

rst_core_n and rst_reg_n are asynchronous, active low, and each enters through
a reset synchronizer in its domain. There is no fabric reset. Every other
flip-flop takes the synchronized reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset, so a reset acts only while its domain's
clock runs. A reset held low for at least two cycles of its domain's clock
resets the domain fully. rst_reg_n also resets the core side of the register
crossing through a second synchronizer in clk_core, so clk_core must also run
while rst_reg_n is low. Table 9 gives what each reset does alone and what is seen at
the ports, from the interface document, section 7, which also defines how the
edges are counted.

.. list-table:: Table 9. Resets
   :header-rows: 1
   :widths: 14 34 26 26

   * - Reset
     - Effect alone
     - After the input falls
     - After the input rises
   * - rst_core_n
     - Decoding stops, the codeword being loaded and all buffered codewords
       are dropped, a packet in progress ends without ts_tlast, registers and
       counters return to their reset values, and the ingest hunts for a
       frame start. A register access that waits is performed after the
       reset.
     - llr_ready is low from the third rising edge of clk_core and
       ts_tvalid from the fourth.
     - No transfer before the fourth rising edge of clk_core, and llr_ready
       is high from the eighth at the latest.
   * - rst_reg_n
     - The handshake in progress is dropped. A write in flight takes effect
       or not, and a read in flight is lost. Registers, counters, decoding,
       the stream and the pass-through go on.
     - reg_ack and reg_rdata are low from the fourth rising edge of clk_reg.
     - No transfer before the fourth rising edge of clk_reg. The requester
       starts again at phase 1 of the handshake.
   * - none on clk_fab
     - The pass-through is not affected by either reset.
     - pass_out goes on as before.
     - pass_out holds the pass_in of two cycles earlier from the second
       rising edge of clk_fab after power-up.

The resets may be asserted and released at any time and in any order. The
four-state reset check (runs final_01 and eco_02) started all registers
unknown, held both inputs low for 200 ns with clk_fab running, released
rst_reg_n and then rst_core_n, and found no control output unknown after
reset on the RTL or the netlist. The top meets the following rules:

* The port of the stream mux that takes ts_* is reset with rst_core_n,
  because a core reset can end a packet without ts_tlast.
* The register requester is reset with rst_reg_n, so that both start at
  phase 1 together.
* clk_fab runs during the chip's reset, so that the pass-through holds what
  the demapper cluster drives within two clk_fab cycles.
* The demapper cluster needs no restart after a core reset. The ingest
  discards beats until a frame start, and each channel's codewords until that
  channel's next frame start.


8. Supply and IR drop
=====================

VDD and VSS are pins on the M9 straps of the block's mesh, 22 straps of each
net, 1.6 um wide at 10.8 um pitch, from y = 2.151 um to 220.329 um. The VDD
straps are centred at x = 9.36 um + k x 10.8 um and the VSS straps at x =
6.16 um + k x 10.8 um, for k = 0 to 21. The IR analysis takes the supply from
a staggered array of 16 um bumps at 43.2 um pitch for each net, each pad
landing on the 16 um of M9 strap beneath it. The positions stand in the
[power] table of signoff/dtmb_fec.toml, and Table 10 gives the pad centres.

.. table:: Table 10. Supply bumps assumed for the IR drop

   ====  ====  ============================================  ==========================================
   Net   Pads  x of the pad centres (um)                     y of the pad centres (um)
   ====  ====  ============================================  ==========================================
   VDD   30    9.36, 52.56, 95.76, 138.96, 182.16, 225.36    23.04, 66.24, 109.44, 152.64, 195.84
   VSS   25    27.76, 70.96, 114.16, 157.36, 200.56          44.64, 87.84, 131.04, 174.24, 217.44
   ====  ====  ============================================  ==========================================

The VSS pads of the top row overhang the north edge by 2.96 um, into the
channel of section 2.

The specification's limit for static IR drop is 3 % per rail, and because the
drops of the levels add, the block and the top share it. Table 11 gives the
block's part and what it leaves to the top's grid, at the nominal 0.70 V.

.. table:: Table 11. Static IR drop

   ====  =============  =================  =================  =================  =================
   Rail  Limit          Block                                 Left to the top
   ----  -------------  ------------------------------------  ------------------------------------
   \     \              final_01           eco_02             final_01           eco_02
   ====  =============  =================  =================  =================  =================
   VDD   3 % (21.0 mV)  1.49 % (10.43 mV)  1.52 % (10.66 mV)  1.51 % (10.57 mV)  1.48 % (10.34 mV)
   VSS   3 % (21.0 mV)  1.37 % (9.62 mV)   1.45 % (10.14 mV)  1.63 % (11.38 mV)  1.55 % (10.86 mV)
   ====  =============  =================  =================  =================  =================

In both runs the worst point of VDD is the clock buffer clkbuf_5_2_0_clk_core
at (57.89, 173.61) um, and that of VSS a write-data register of the posterior
memory at (58.24, 17.28) um. The drop is static, with ideal supplies at the
bump points, the cells' power from the workload run of each database and
3 mW for each fakeram7_64x256 and 4 mW for each fakeram_256x128, the
specification's figures for the macros. The top's grid may drop what
Table 11 leaves for the database that the chip is built with, between its
supply and the bumps at the block. For the hand-off that is the eco_02
column, 1.48 % on VDD and 1.55 % on VSS.


9. Power
========

Table 12 gives the power of one instance at TT, with the activity of the
testbench's workload run (156.0 us of codewords decoded back to back at the
iteration cap).

.. table:: Table 12. Power at the workload, TT (mW)

   ==========================  ========  ======
   Group                       final_01  eco_02
   ==========================  ========  ======
   sequential                  27.0      27.2
   combinational               7.8       9.0
   clock network               10.3      10.5
   SRAM macros (estimate)      67.7      67.8
   total                       112.8     114.6
   leakage, within the total   1.3       1.3
   ==========================  ========  ======

With the ECO database eight instances draw about 917 mW at this workload,
about 164 mA for each instance at 0.70 V (903 mW and 161 mA for the frozen
design).


10. Scan
========

Every flip-flop is a scan flip-flop in one of eight chains, except the two
asynchronous stages of each of the three reset synchronizers (17,888 of
17,894 registers). Table 13 gives the chains as the floorplan check and the
scan shift simulation measured them on each routed database. The simulation
shifted 256 bits through each chain. The ECO database has chains of the
same lengths and the same polarities.

.. table:: Table 13. Scan chains

   =====  ========  ===============================  ==========  ===========
   Chain  Clock     Flip-flops, final_01 and eco_02  Input       Output
   =====  ========  ===============================  ==========  ===========
   0      clk_core  2,875                            scan_in[0]  scan_out[0]
   1      clk_core  2,876                            scan_in[1]  scan_out[1]
   2      clk_core  2,876                            scan_in[2]  scan_out[2]
   3      clk_core  2,876                            scan_in[3]  scan_out[3]
   4      clk_core  2,876                            scan_in[4]  scan_out[4]
   5      clk_core  2,877                            scan_in[5]  scan_out[5]
   6      clk_fab   576                              scan_in[6]  scan_out[6]
   7      clk_reg   56                               scan_in[7]  scan_out[7]
   total            17,888
   =====  ========  ===============================  ==========  ===========

The tester runs the chains as follows:

1. scan_mode is held at 1 for the whole test. Each domain's synchronized
   reset then follows its reset pin directly, so rst_core_n and rst_reg_n act
   as ordinary inputs of the tester, and they are held steady while shifting.
2. scan_en is set to 1 and all three clocks run at 10 ns (100 MHz). All
   clock gates are enabled while scan_en is 1, and each chain shifts on the clock
   of its domain.
3. A load takes 2,877 shift cycles (28.8 us), the length of the longest
   chain.
4. Capture follows with scan_en at 0 and scan_mode still at 1.

The scan ports have 40 % of the 10 ns period (4 ns) outside the block.
scan_in and scan_out are timed against the clock of their chain, and scan_en
and scan_mode against clk_core. In the shift mode the worst setup slack is
186.2 ps at SS and the worst hold slack 4.1 ps at FF in run final_01, and
116.8 ps and 18.6 ps in run eco_02. An ASAP7 scan flip-flop gives only QN,
so a chain inverts once for each flip-flop and once for each inverter between
two, and the pattern generator takes the polarity of each chain from the
netlist. In the functional mode scan_en and scan_mode are
tied to 0.


11. Hand-off views
==================

11.1 Views
----------

``make handoff`` builds the views from the ECO's routed database with the
updated kit's extraction rules, each in a separate step, and ``make
handoff_frozen`` builds those of the frozen design with the original rules
for comparison. No built view is kept in the repository. Table 14 lists the
views and the size of each file of the ECO's hand-off.

.. list-table:: Table 14. Hand-off views
   :header-rows: 1
   :widths: 16 34 30 20

   * - View
     - Content
     - Built by
     - ECO files (MB)
   * - GDS
     - whole layout, with the standard cells merged from the kit's cell
       layouts
     - KLayout, from the final DEF
     - dtmb_fec.gds, 166.2
   * - Verilog netlist
     - routed netlist and ten macros, with 85,283 standard cells in the ECO
       (run eco_02) and 76,147 in the frozen design (run final_01)
     - the final layout stage
     - dtmb_fec.v, 17.9
   * - SDC, one per mode
     - func and shift, as timed on the layout, with propagated clocks
     - the timer, from the final database and the mode's constraints
     - dtmb_fec_func.sdc, 5.9, dtmb_fec_shift.sdc, 5.9
   * - SPEF, one per corner
     - SS, TT and FF, with 160.9 pF of wire in the ECO (run eco_02)
     - extraction of the final DEF as sign-off extracts it, with the updated
       kit's rules for the ECO and the original rules for the frozen design
     - dtmb_fec_SS.spef, dtmb_fec_TT.spef, dtmb_fec_FF.spef, 161.7 each
   * - Abstract LEF
     - outline, signal pins on their edges and layers, VDD and VSS on M9,
       obstructions on M1 to M8
     - the layout tool, from the final database
     - dtmb_fec.lef, 0.3
   * - Liberty, one per corner
     - timing model of the block at SS, TT and FF
     - one session for each corner, with that corner's SPEF and an SDC
       without driving cells
     - dtmb_fec_SS.lib, 4.0, dtmb_fec_TT.lib, 4.0, dtmb_fec_FF.lib, 4.0,
       dtmb_fec_model.sdc, 5.7
   * - Pin order
     - pin_order.cfg
     - copy of flow/pin_order.cfg
     - pin_order.cfg, 1.3 kB

Each Liberty view is written in a separate session, because with several
corners loaded all views would take the slow corner's clock-to-output times.
Its SDC has no set_driving_cell, because a driver on a clock port would be
counted into each arc of the view, and the top adds its real drivers when it
times the chip. The block's sign-off times each input with a BUFx4 driver and
each output with a 10 fF load (interface document, section 1).

Gate-level simulation of the netlist needs the project's models of the two
SRAM macros in models/, because the kit's stub of fakeram7_64x256 is empty
and its model of fakeram_256x128 merges writes.

11.2 Timing with the Liberty views
----------------------------------

The delay arcs of a view (clock to output) carry no derate, and its setup and
hold arcs at the inputs already include the block's 5 % OCV. The top times a
block instance as follows:

* Its 5 % cell-delay derate, 0.95 early and 1.05 late, is applied to the
  instance's delay arcs like those of any other cell.
* No timing-check derate is added (no set_timing_derate -cell_check on the
  instance), because the OCV is already in the setup and hold arcs.
* Clocks are propagated. With ideal clocks OpenSTA leaves the block's clock
  insertion delay out of every arc. A test top that holds one instance of
  the ECO's SS view read pass_out[0] at 196.4 ps with ideal clocks against
  398.1 ps with propagated clocks (25 ps clock transition, 10.6 fF load, no
  derate). The hold time required at pass_in[0] came out 202 ps shorter,
  enough to hide any hold violation at the block's inputs.

handoff_arcs checks each view against timing of the routed database with
the full functional constraints and the view's SPEF. It compares 24 arcs in
each corner, rise and fall, for one bit of each of pass_in, pass_out,
llr_data, ts_tdata, reg_wdata and reg_rdata: setup and hold at the inputs,
late and early arrival at the outputs with the derate applied to the view.
Table 14a gives the largest difference on the ECO's views, against a
tolerance of 3 ps.

.. table:: Table 14a. Liberty views against the routed database (run eco_02)

   ======  ==================  ============================
   Corner  Largest difference  Arc
   ======  ==================  ============================
   SS      1.75 ps             pass_out[0], late, rising
   TT      1.74 ps             pass_out[0], late, falling
   FF      1.62 ps             pass_out[0], late, rising
   ======  ==================  ============================

The views' SPEF is extracted as sign-off extracts it, and the ECO's equals
the SS SPEF of run eco_02 but for its date line. Views written first from the
layout tool's own extraction agreed as closely with that extraction (1.77,
1.74 and 1.63 ps) but differed from the layout timed with sign-off's SPEF by
up to 9.75 ps at SS and 6.03 ps at FF, where the view gave pass_in[0] too
short a hold time. Views of that kind are not handed off.


12. Limits of the figures
=========================

The figures of these notes have the following limits:

* The SRAM macros have typical views only. Timing at their pins is an
  estimate, with twice the cells' derate on their arcs, and so are their
  power and the IR drop that follows from it. The frozen design's worst
  hold slack at FF (+4.1 ps, run final_01) ends at a write-data pin of CM3
  and rests on such a view. The ECO's (+18.6 ps, run eco_02) does not. It
  runs in the clk_fab domain from u_pass_pipe.stage2[271] to the scan input
  of u_pass_pipe.stage2[281], a step of scan chain 6. The worst clk_core
  paths follow at +19.2 ps, into scan inputs of the lanes' bypass registers
  and of the register file.
* The kit's fakeram macros have no layout. The GDS holds them as empty cells
  under their names, DRC and LVS take them as their LEF pins, and a chip GDS
  needs memory layouts in their place.
* The DRC deck ran on 115 of the die's 575 windows in each sign-off run, as
  the sign-off command samples them.
* ASAP7 has no antenna rules, so antennas are not checked.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* One set of extraction rules serves all three corners (144.6 pF of wire at
  SS, TT and FF in run final_01, and 160.9 pF with the updated rules in run
  eco_02), so the corners differ only in the cells.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
* The parity-check matrices are the project's own construction with the
  standard's dimensions, because the standard's matrices were not available.
  The block decodes these codes and not a DTMB broadcast. The standard's
  matrices go into the generated schedule ROM without a change of structure,
  but they change the netlist, so the views are then built again.


13. The 1.25 GHz grade
======================

The 1.25 GHz grade, dtmb_fec_1g25, is a second layout of the same block for
chips that run clk_core at 1.25 GHz (specification, section 16). It is
synthesized on the updated kit from the RTL with the ready-in-reset change
(section 17), laid out with each clock's root buffer beside its pin and the
pass-through held to the hop figures of section 13.3, and signed off in run
roots_01. Its hand-off views are built in build/1g25/handoff. It has the
same cell name, die, macro placement, pins, pin order, M9 supply pins and
scan chains as the ECO database, so sections 1 to 5, 7 and 10 hold for it
with the figures below, and a chip takes either grade in the same floorplan
and bump map.

13.1 What changes for the chip
------------------------------

Table 15 lists what differs from the ECO database.

.. table:: Table 15. The grade against the ECO database

   =================================  ======================  ======================
   Figure                             ECO, eco_02             Grade, roots_01
   =================================  ======================  ======================
   clk_core period                    909 ps (1.1 GHz)        800 ps (1.25 GHz)
   clk_core latency, SS               306.9 ps                320.2 ps
   clk_core latency, TT / FF          231.5 / 188.6 ps        240.7 / 195.7 ps
   clk_core port skew, SS             11.7 ps (limit 45.5)    8.0 ps (limit 40.0)
   clk_fab latency, SS                195.9 ps                194.1 ps
   clk_reg latency, SS                60.5 ps                 56.6 ps
   Standard cells, routed             85,283, no SLVT         79,695, 5.6 % SLVT
   Power at the workload, TT          114.6 mW                130.4 mW
   Current per rail at 0.70 V         164 mA                  186 mA
   IR drop in the block, VDD / VSS    1.52 / 1.45 %           1.27 / 1.41 %
   Left to the chip, VDD / VSS        1.48 / 1.55 %           1.73 / 1.59 %
   Liberty views                      build/eco/handoff       build/1g25/handoff
   =================================  ======================  ======================

The outside delays of the LLR and stream ports are the specification's 360 ps
and 410 ps in both grades, so the demapper cluster and the stream mux keep
their budgets. Inside the block these port paths have 109 ps less, and the
worst of them meet 800 ps with +29.6 ps (from the LLR inputs) and +78.2 ps
(from ts_tready) at SS.

13.2 Power and IR drop
----------------------

Table 16 gives the grade's power at TT with the activity of the workload
run, which took 137.5 us at 800 ps for the same codewords as in section 9.

.. table:: Table 16. Power of the grade at the workload, TT (mW)

   ==========================  ======  ========
   Group                       eco_02  roots_01
   ==========================  ======  ========
   sequential                  27.2    31.1
   combinational               9.0     10.0
   clock network               10.5    12.5
   SRAM macros (estimate)      67.8    76.8
   total                       114.6   130.4
   leakage, within the total   1.3     1.3
   ==========================  ======  ========

Eight instances of the grade draw about 1,044 mW at this workload, 186 mA
for each instance at 0.70 V. The IR analysis of the grade takes the macros
at 3.41 mW and 4.55 mW, the specification's figures scaled with the clock.
The block drops 1.27 % (8.92 mV) on VDD, worst at the buffer rebuffer11515
at (57.56, 132.57) um, and 1.41 % (9.87 mV) on VSS, worst at a register of
the posterior memory interface at (58.13, 18.36) um. The chip's grid may
therefore drop 1.73 % (12.08 mV) on VDD and 1.59 % (11.13 mV) on VSS between
its supply and the bumps at the block, 0.25 % and 0.04 % more than the ECO
database leaves. The chip's own drop also grows with its clock, so a chip that moves to 1.25 GHz checks its grid
against these shares, not against those of Table 11.

13.3 Pass-through
-----------------

Table 17 gives the pass-through margins of the grade, as check_passthrough
measured them with the updated rules.

.. table:: Table 17. Pass-through timing of the grade (ps)

   ===================================  ======  ========
   Figure                               eco_02  roots_01
   ===================================  ======  ========
   input, setup margin at SS            359.4   352.1
   output, setup margin at SS           322.8   354.1
   input, hold margin at FF             18.6    22.3
   output, hold margin at FF            57.2    71.2
   ===================================  ======  ========

The output uses 220.9 ps of its 575 ps and the input 222.9 ps, so a chain of
the grade leaves the top 781.2 ps for each hop (757.2 ps with the ECO
database). For hold the hop holds with any wire delay while clk_fab reaches
instance n+1 no more than 93.5 ps after instance n. The grade's layout flow
gives each edge 225 ps inside the block, pass_out 60 ps of hold beyond the
interface's and a slew of at most 100 ps at SS, so that a hop leaves the
top at least 775 ps, and
check_passthrough holds each layout to the two hop figures given here. A
chain is built of one grade only, since the hop figures of section 5.3 are
measured for equal instances.

13.4 Liberty views
------------------

The grade's views have the names of section 11 and are used in the same way.
They were compared with the grade's routed database as in section 11.2. At
SS, TT and FF every compared arc agrees within 1.61, 1.42 and 1.30 ps (run
roots_01), the largest being the setup arc of llr_data[0] at each corner.


14. The compact derivative
==========================

The compact derivative, dtmb_fec_compact, is release 1.0's 1.1 GHz block in
a die of 42,962 um2 (specification, section 17), for chips that need the
block smaller. It is synthesized on the updated kit from the RTL with the
ready-in-reset change (section 17), laid out with each clock's root buffer
beside its pin and the pass-through held to the hop figures of section
14.4, and signed off in run roots_01. Its hand-off views are built in
build/compact/handoff. It is a new footprint and not a drop-in:
the chip's floorplan and bump map are made for it. It keeps the cell name
dtmb_fec, the macros, the clocks and their budgets, the resets, the scan
chains, the pin edges and the pin order of the ECO database, so sections 2.1,
2.3, 5.1, 5.2, 7 and 10 hold for it with the figures below.

14.1 Footprint and pins
-----------------------

Table 18 gives the derivative's outline beside the ECO database's.

.. table:: Table 18. Outline of the derivative

   ==================  ======================  ======================
   Figure              ECO, eco_02             Compact, roots_01
   ==================  ======================  ======================
   Die (outline)       240.192 x 222.480 um    193.104 x 222.480 um
   Die area            53,438 um2              42,962 um2
   Core                235.872 x 218.160 um    188.784 x 218.160 um
   Utilization         48.0 % at the start,    60.2 % at the start,
                       52.8 % routed           64.4 % routed
   Standard cells      85,283, no SLVT         80,252, 3.8 % SLVT
   ==================  ======================  ======================

The pins come from the same pin order file as the ECO database's, and the
west and east pins stand at the same heights. The pass-through pins follow
the PM column, which stands 12.096 um further west, so pass_in and pass_out
take 9.936 um to 43.186 um instead of 22.03 um to 55.28 um, with pass_out[i]
above pass_in[i] as before. clk_fab (60 to 64 um) and rst_core_n and clk_core
(116 to 122 um) keep their positions on the south edge. Table 19 gives the
groups that differ from Table 5.

.. table:: Table 19. Pin groups of the derivative that differ from Table 5

   =====  ===============  ========  ===========  ====
   Edge   Stretch (um)     Layers    Ports        Pins
   =====  ===============  ========  ===========  ====
   south  9.936 to 43.186  M5, M7    pass_in      288
   north  9.936 to 43.186  M5, M7    pass_out     288
   east   on x = 193.104   M4, M6    as Table 5   245
   =====  ===============  ========  ===========  ====

The bumps still repeat every 43.2 um for each net, so the instance pitch is
a multiple of 43.2 um. Table 20 gives the smallest pitches for the
derivative. The y pitch and its channel are the ECO database's.

.. table:: Table 20. Instance pitch of the derivative

   ===========  ========  ============  ==========================
   Direction    Pitch     Bump pitches  Channel between instances
   ===========  ========  ============  ==========================
   y (column)   259.2 um  6             36.72 um
   x (row)      216.0 um  5             22.90 um
   x (row)      259.2 um  6             66.10 um
   ===========  ========  ============  ==========================

14.2 Supply pins
----------------

The M8 and M9 mesh keeps the ECO database's pitch of 10.8 um and its offset
from the die's lower left corner. VDD has 17 M9 straps, centred at x =
9.36 um + k x 10.8 um for k = 0 to 16, and VSS 18, at x = 6.16 um + k x
10.8 um for k = 0 to 17, from y = 2.151 um to 220.329 um. The IR analysis
takes the supply from the same staggered bump array as Table 10, cut at the
narrower die: 25 VDD pads at x = 9.36, 52.56, 95.76, 138.96 and 182.16 um,
and 20 VSS pads at x = 27.76, 70.96, 114.16 and 157.36 um, at the y of
Table 10. The positions stand in signoff/dtmb_fec_compact_supply.toml.

14.3 Power and IR drop
----------------------

Table 21 gives the derivative's power at TT with the activity of the
workload run, beside the ECO database's.

.. table:: Table 21. Power at the workload, TT (mW)

   ==========================  ======  ========
   Group                       eco_02  roots_01
   ==========================  ======  ========
   sequential                  27.2    27.6
   combinational               9.0     9.2
   clock network               10.5    10.7
   SRAM macros (estimate)      67.8    67.7
   total                       114.6   115.1
   leakage, within the total   1.3     1.3
   ==========================  ======  ========

Eight instances of the derivative draw about 921 mW at this workload, 164 mA
for each instance and each rail at 0.70 V. The block drops 1.02 % (7.15 mV)
on VDD, worst at the macro PM1 at (26.56, 88.51) um, and 1.37 % (9.57 mV)
on VSS, worst at a first pass-through stage register at (26.41, 10.26) um.
The chip's grid may therefore drop 1.98 % (13.85 mV) on VDD and 1.63 %
(11.43 mV) on VSS between its supply and the bumps at the block, 0.50 % and
0.08 % more than the ECO database leaves. The VSS share is 0.03 % smaller
than the 1.66 % that the derivative's earlier layout left, which is a miss
of this layout (README, section 2).
The block draws its current through 25 VDD and 20 VSS bumps instead of 30
and 25, so each bump carries about a fifth more current on VDD and a
quarter more on VSS, and the chip checks its bump current rules for that.

14.4 Clocks and pass-through
----------------------------

Table 22 gives the derivative's clock and pass-through figures beside the
ECO database's.

.. table:: Table 22. Clocks and pass-through of the derivative

   ===================================  ======================  ======================
   Figure                               ECO, eco_02             Compact, roots_01
   ===================================  ======================  ======================
   clk_core latency, SS / TT / FF       306.9 / 231.5 / 188.6   314.9 / 236.1 / 191.7
                                        ps                      ps
   clk_core port skew, SS               11.7 ps (limit 45.5)    16.9 ps (limit 45.5)
   clk_fab latency, SS                  195.9 ps                215.9 ps
   clk_reg latency, SS                  60.5 ps                 63.3 ps
   pass-through input, setup margin SS  359.4 ps                352.8 ps
   pass-through output, setup margin    322.8 ps                356.5 ps
   SS
   pass-through input, hold margin FF   18.6 ps                 20.2 ps
   pass-through output, hold margin FF  57.2 ps                 69.5 ps
   hop budget left to the top           757.2 ps                784.4 ps
   clk_fab lateness allowed on the hop  75.8 ps                 89.7 ps
   ===================================  ======================  ======================

The hop figures follow section 5.3: of the 1,225 ps, the output uses
218.5 ps and the input 222.2 ps. The derivative's layout flow gives each
edge 225 ps inside the block, pass_out 60 ps of hold beyond the interface's
and a slew of at most 100 ps at SS, so that a hop leaves the top at least
775 ps, and
check_passthrough holds each layout to the two hop figures of Table 22. A
chain is built of one footprint only, since the hop figures are measured for
equal instances.

14.5 Liberty views
------------------

The derivative's views have the names of section 11 and are used in the same
way, with the abstract LEF carrying the derivative's outline. At SS, TT and
FF every compared arc agrees with the routed database within 1.06, 0.96 and
0.97 ps (run roots_01). Each clock's root buffer stands 3.0 to 7.8 um from
its pin, so the view's pin capacitance models the wire ahead of it.


15. The iteration-monitor ECO
=============================

The iteration-monitor ECO, dtmb_fec_eco2, adds ITER_MONITOR[c] at 0x40 +
4c, the iterations of each channel's last decoded codeword and the largest
count since the register was cleared (interface document, sections 4.1
and 4.2; specification, section 18). It is a functional ECO on the ECO
database of sections 1 to 12 and also carries the ready-in-reset change
(section 17). Its layout is signed off in run ready_01, and its hand-off
views are built in build/eco2/handoff. It keeps the cell name dtmb_fec, the
outline, the macros, the pins and their shapes, the pin order, the M9
supply pins, the clocks and their budgets and the resets, so sections 1 to
8 hold for it with the figures below.

15.1 What changes for the chip
------------------------------

The change is not metal-only. The released database carries no spare
cells, so the ECO placed 800 cells in the sites of removed fillers, the
cones of the 36 new flip-flops and of the read path and a copy of the ready
register's cone, and removed 392 cells of the old read multiplexer and of
the old ready cone. Base layers change in the register file's region, and the new GDS replaces
the block's whole GDS in the chip's database. The abstract LEF and the pin
order file are byte for byte those of the ECO database, so the chip's
floorplan, routing to the block and bump map stay as they are. The Liberty
views, the netlist and the SPEF are replaced with the ECO's.

Software sees four new registers. In the other levels their addresses read
0, like every unmapped address, so a driver can tell the levels apart by
whether ITER_MONITOR ever reads nonzero after traffic. A write of any value
clears a register, and a core reset clears all four.

The test program changes in one place: chain 5 grows from 2,877 to 2,913
flip-flops, so a load takes 2,913 shift cycles (29.1 us at 10 ns) instead of
2,877. The other chains keep their lengths and polarities, and the shift
protocol of section 10 is unchanged.

15.2 Figures against the ECO database
-------------------------------------

Table 23 gives the figures that the chip reads, beside the ECO database's.

.. table:: Table 23. The iteration-monitor ECO against the ECO database

   ===================================  ======================  ======================
   Figure                               ECO, eco_02             Iteration ECO, ready_01
   ===================================  ======================  ======================
   clk_core latency, SS / TT / FF       306.9 / 231.5 / 188.6   307.2 / 231.7 / 188.7
                                        ps                      ps
   clk_core port skew, SS               11.7 ps (limit 45.5)    11.6 ps (limit 45.5)
   clk_fab latency, SS                  195.9 ps                195.9 ps
   clk_reg latency, SS                  60.5 ps                 60.4 ps
   Standard cells, routed               85,283, no SLVT         85,691, no SLVT
   Power at the workload, TT            114.6 mW                114.5 mW
   Current per rail at 0.70 V           164 mA                  164 mA
   IR drop in the block, VDD / VSS      1.52 / 1.45 %           1.52 / 1.45 %
   Left to the chip, VDD / VSS          1.48 / 1.55 %           1.48 / 1.55 %
   pass-through input, setup SS / hold  359.4 / 18.6 ps         359.4 / 18.6 ps
   FF
   pass-through output, setup SS /      322.8 / 57.2 ps         322.8 / 57.2 ps
   hold FF
   Liberty views                        build/eco/handoff       build/eco2/handoff
   ===================================  ======================  ======================

The pass-through stages and their wires were not touched, so the hop budget
of section 5.3 (757.2 ps) and the clk_fab lateness allowed on the hop
(75.8 ps) hold unchanged. Hold at FF is +15.6 ps, on a scan input of the
register file. The Liberty views agree with the layout within 1.75, 1.74
and 1.62 ps at SS, TT and FF (run ready_01).


16. Spare cells
===============

The spare-cell database, dtmb_fec_spares, is release 1.3's database with 90
groups of spare cells placed in free sites (specification, section 19). It
is the database that goes to tape-out. It is built on the
iteration-monitor ECO of section 15, with the ready-in-reset change, and is
signed off in run ready_01. Its hand-off views are built in
build/spares/handoff (``make LEVEL=spares handoff``). It keeps the cell
name, the outline, the macros, the pins and their shapes, the pin order,
the M9 supply pins, the clocks, the resets and the function of the
iteration-monitor ECO, so sections 1 to 8 and 15 hold for it with the
figures below.

16.1 What changes for the chip
------------------------------

The GDS and netlist replace the iteration-monitor ECO's. No start cell
moved and no existing wire changed: the spares stand in sites that were
filler, and only their 180 tie nets are new wire. The abstract LEF and the
pin order file are byte for byte those of the iteration-monitor ECO, and
the Liberty views agree with the layout within 1.76, 1.75 and 1.62 ps at
SS, TT and FF (run ready_01). Every path class stays within 0.3 ps of the
iteration-monitor ECO's setup and 2.1 ps of its hold, and hold at FF is
+15.6 ps. Power (114.5 mW at the workload) and IR drop (1.52 and 1.45 %)
are the iteration-monitor ECO's. The pass-through leaves the top 757.2 ps
for a hop and allows clk_fab 75.7 ps of lateness on it (hold margins of
18.6 and 57.1 ps at FF). The spares leak 0.96 uW at TT. The scan chains
keep their lengths, so the test program does not change.

16.2 Inventory
--------------

Table 24 gives the spare cells by kind and region. Each group holds the
cells of specification Table 34. The map is runs/pictures/spares_02_cells.png,
and build/spares/grid.txt lists each group's grid point, region, threshold
voltage and cells.

.. table:: Table 24. Spare cells by kind and region

   ===============  ========  ================  ================  =======
   Kind             Per       Control units     Other regions     All
                    group     (39 groups, LVT)  (51 groups, 48    
                                                RVT, 3 LVT)
   ===============  ========  ================  ================  =======
   INVx2            2         78                102               180
   NAND2x1          2         78                102               180
   NOR2x1           1         39                51                90
   AOI22x1          1         39                51                90
   OAI22x1          2         78                102               180
   NAND3x1          1         39                51                90
   XOR2x1           1         39                51                90
   XNOR2x1          1         39                51                90
   BUFx4            1         39                51                90
   SDFHx1           2         78                102               180
   TIELOx1          1         39                51                90
   TIEHIx1          1         39                51                90
   all              16        624               816               1,440
   ===============  ========  ================  ================  =======

16.3 Ties and finding a spare
-----------------------------

Each group has a TIELOx1 and a TIEHIx1 that abut cells of the group and
drive the nets spare_<group>_tie_lo and spare_<group>_tie_hi. The inputs
of NAND2x1, NAND3x1 and AOI22x1 are on tie_hi, all other inputs on tie_lo,
and every output is open. A spare flip-flop has CLK, SE, SI and D on tie_lo,
so it is on no clock and no chain. A spare is found by name, for example
in OpenROAD::

   get_cells spare_017_*
   get_cells -filter "ref_name =~ NAND2x1*" spare_*

The group nearest a point is the one whose grid point in build/spares/grid.txt
is closest, and every cell of a group has its centre within half the pitch
(6 um in the control units, 12 um elsewhere) of that point.

16.4 Metal-only fixes
---------------------

A fix with spares changes wires and vias only, from M1 to M7. It cuts a
spare input from its tie net at the pin and routes the new connections;
base layers, the cells' places and M8 and M9 stay as they are, and a later
[frozen] table keeps base_layers. A spare flip-flop that a fix uses takes
its clock from an ungated clk_core leaf buffer near its group and joins a
clk_core chain between two flip-flops of that leaf, which lengthens the
chain and the tester's load by one (specification, section 19.5).


17. Present layouts
===================

The grade, the derivative, the iteration-monitor ECO and the spare
database are delivered with the changes of Table 25, and release 1.0's ECO
database is no longer delivered, since the spare database carries all of
its changes. Sections 13 to 16 give each level's figures.

.. table:: Table 25. Changes of the present layouts

   ==================  ==========================================================
   Item                Change
   ==================  ==========================================================
   llr_ready in reset  low from the third rising edge of clk_core after
                       rst_core_n falls, the first at which the core's
                       synchronized reset is asserted (Table 9)
   scan_en             timed in the shift mode against its 4 ns budget; the
                       shift SDC carries its input delay, and every Liberty
                       view has its setup and hold arcs against each clock
   grade, derivative   new netlists and GDS from the patched RTL, with the
                       same ports, pins, pin order and outline ([frozen]
                       table), each clock's root buffer beside its pin,
                       clock buffers at row ends over an M5 strap pair, and
                       the pass-through held to the hop figures of sections
                       13.3 and 14.4
   ECO levels          the ready register's cone copied in the ECO stage; the
                       spare groups are those of section 16
   ==================  ==========================================================

Table 26 gives the worst slack of paths from scan_en in the shift mode,
which the chip's test timing reads against the views' scan_en arcs.

.. table:: Table 26. Paths from scan_en in the shift mode (ps)

   =================  ========  ========  ========  ========  ========
   Level              Run       Setup SS  Hold SS   Setup FF  Hold FF
   =================  ========  ========  ========  ========  ========
   dtmb_fec_1g25      roots_01  +4,825.7  +69.0     +5,399.4  +28.0
   dtmb_fec_compact   roots_01  +4,666.2  +97.6     +5,340.0  +27.3
   dtmb_fec_eco2      ready_01  +3,869.7  +137.0    +4,983.9  +57.9
   dtmb_fec_spares    ready_01  +3,869.1  +137.1    +4,981.7  +56.0
   =================  ========  ========  ========  ========  ========
