.. ---------------------------------------------------------------------------
.. eco2_02_signoff.rst : sign-off of the iteration-monitor ECO
.. ---------------------------------------------------------------------------

=============================================
Run eco2_02: iteration-monitor ECO sign-off
=============================================

1. Runs
=======

The level was signed off three times, each time with every check and with
--record, on the database that ``make eco2 eco2_equivalence`` built at 8
threads::

   signoff run signoff/dtmb_fec_eco2.toml -j 8 --record --out build/signoff/dtmb_fec_eco2

The first run (database of commit 644653c, the stages of run eco2_01 up to
try 8) gave SIGNOFF PASS with 30 checks passed in 54.5 minutes. Its shift
mode, though, had lost 28.9 ps of setup at SS against run eco_02, on the
bound of one core period from rst_core_n to the BCH unit's accumulators::

   eco_02    0.1168 rst_core_n -> u_bch_syndrome.accumulator[0][4]$_DFFE_PP_
   first     0.0879 rst_core_n -> u_bch_syndrome.accumulator[0][4]$_DFFE_PP_

In scan mode every core register takes its reset from rst_core_n through
the port's input buffer. The copied cones hold their own copy of the reset
multiplexer, and the insertion stage had hung it on that buffer's output,
so every reset path carried the new load. Each input port that a cone
reads then got a buffer of its own (commit 5d7d5d6). The second run (50.6
minutes) still lost 31.3 ps on the same path: placed by the cones it
feeds, the new buffer stood far from the port, and the port's net grew
from 6.6 to 20.0 fF, which the port's driver took 20.6 ps longer to charge::

   eco_02    rst_core_n (in)   6.58 fF   15.3 ps
   second    rst_core_n (in)  20.02 fF   35.9 ps

The port buffers now start beside the port's own input buffer (commit
87b5457), so the long wire to the cones is theirs. The third run is the
level's sign-off, and its figures are below and in runs/signoff.csv. The
shift paths from rst_core_n are now 3.7 ps below eco_02's at SS and FF.

2. Verdict
==========

::

   SIGNOFF PASS dtmb_fec_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Own checks on the same database (make LEVEL=eco2 CHECK_ON=routed), all
PASS::

   check_floorplan: PASS
   check_scan: PASS, 8 chains, 256 bits through each
   check_reset: PASS                                    (RTL and netlist)
   check_slvt: PASS, SLVT 0.0% of 85514 cells, limit 32%
   check_passthrough: PASS, 650 ps budget met both ways at SS and FF
   check_banned: PASS, no banned cell placed or defined among 85514 standard cells and 233 structures

The ECO netlist was proved equal to the patched RTL (make eco2_equivalence,
EQUIVALENT).

3. Size of the change
=====================

Table 1 gives the [frozen] figures against release 1.0's ECO database,
beside those of the kit-update ECO against the frozen design.

.. table:: Table 1. ECO size from the frozen check

   ==============  ====================  ======================
   Figure          eco_02 (kit update)   eco2_02 (iteration)
   ==============  ====================  ======================
   cells added     12,246                593
   cells removed   3,110                 362
   cells resized   29,078                0
   cells moved     3,542                 0
   nets rerouted   41,323                1,444
   ==============  ====================  ======================

The 593 added cells are the 554 cone cells, the 36 new scan flip-flops and
the three port buffers (rst_core_n, rst_reg_n, scan_mode). The 362 removed
cells are the old read multiplexer's, which the [frozen] table lists by
name, and the 36 flip-flops are the only new sinks of the clock tree. The fillers were removed and put back after
routing; the frozen check reports no filler.

4. Timing
=========

Table 2 gives the slack by mode and corner.

.. table:: Table 2. Slack by mode and corner (ps)

   ==============  ========  =========
   Check           eco_02    eco2_02
   ==============  ========  =========
   setup func SS   +39.7     +39.8
   setup func TT   +182.2    +180.7
   setup func FF   +255.4    +255.1
   setup shift SS  +116.8    +113.1
   setup shift FF  +512.2    +508.6
   hold func SS    +47.6     +48.5
   hold func TT    +30.1     +30.8
   hold func FF    +18.6     +16.0
   hold shift SS   +47.6     +48.5
   hold shift FF   +18.6     +16.0
   ==============  ========  =========

Table 3 gives the worst slack by path class from scripts/path_classes.tcl
on the sign-off parasitics of both runs, setup at SS and hold at FF, with
release 1.0's functional constraints.

.. table:: Table 3. Slack by path class (ps)

   ======================  ======  =======  ======  ======  =======  ======
   Class                   Setup SS                 Hold FF
   ----------------------  -----------------------  -----------------------
   \                       eco_02  eco2_02  change  eco_02  eco2_02  change
   ======================  ======  =======  ======  ======  =======  ======
   layer scheduler         +55.5   +55.5    0.0     +24.1   +24.3    +0.2
   BCH log                 +50.6   +50.6    0.0     +27.2   +27.3    +0.1
   output stage            +39.7   +39.8    +0.1    +29.2   +29.0    -0.2
   from ts_tready          +39.7   +39.8    +0.1    +29.2   +29.0    -0.2
   to stream outputs       +220.0  +219.9   -0.1    +63.2   +63.4    +0.2
   from LLR inputs         +118.9  +119.0   +0.1    +24.2   +23.9    -0.3
   to llr_ready            +183.9  +183.8   -0.1    +146.9  +147.1   +0.2
   rotator and lane array  +81.5   +81.5    0.0     +22.5   +22.5    0.0
   from macro outputs      +136.9  +136.8   -0.1    +167.3  +167.3   0.0
   to macro inputs         +158.8  +159.3   +0.5    +22.7   +22.6    -0.1
   register file           +97.4   +84.2    -13.2   +30.7   +36.0    +5.3
   from done_iterations    \-      +153.3   \-      \-      +39.3    \-
   all clk_core            +39.7   +39.8    +0.1    +19.2   +16.0    -3.2
   ======================  ======  =======  ======  ======  =======  ======

Outside the register file and the done_iterations path no class lost more
than 0.1 ps of setup in the functional mode, and the shift mode's reset
paths lost 3.7 ps (section 1), both within the specification's 5 ps. The
register file lost 13.2 ps: its worst setup path is now the new read
multiplexer, from u_reg_file.sample_word[0] to the read-data registers.

The worst hold path at FF is new: the scan input of the new register
u_reg_file.iteration_last[1][1], which follows u_reg_file.failed_count[0][1]
in chain 5, at +16.0 ps. The flow's routed repair had it at or above
17.9 ps with the 16 ps margin, so the whole 16 ps margin is left at
sign-off, with nothing to spare; every other clk_core hold path keeps at
least the kit-update ECO's 19.2 ps.

5. Clock leaves
===============

Table 4 gives the insertion delay at SS of the sinks of the 13 leaves that
took new sinks, before (release 1.0's ECO, sign-off parasitics of run
release_03) and after (scripts/clock_leaves.tcl).

.. table:: Table 4. Clock leaves that took new sinks, SS (ps)

   ========================  =====  ==============  =====  ==============
   Leaf                      eco_02                 eco2_02
   ------------------------  ---------------------  ---------------------
   \                         Sinks  Delay, min-max  Sinks  Delay, min-max
   ========================  =====  ==============  =====  ==============
   clknet_leaf_230_clk_core  19     279.3-279.6     22     283.1-283.6
   clknet_leaf_227_clk_core  17     278.9-279.4     20     282.5-283.1
   clknet_leaf_233_clk_core  19     278.9-279.3     22     283.6-284.2
   clknet_leaf_231_clk_core  18     278.4-278.7     21     282.8-283.3
   clknet_leaf_226_clk_core  15     281.9-282.6     18     284.2-286.1
   clknet_leaf_218_clk_core  17     280.3-280.8     20     282.6-283.1
   clknet_leaf_216_clk_core  18     279.7-280.6     21     281.4-282.3
   clknet_leaf_223_clk_core  19     282.0-282.5     22     284.5-285.1
   clknet_leaf_229_clk_core  18     279.2-279.9     21     283.4-284.3
   clknet_leaf_225_clk_core  17     281.6-282.7     19     283.2-283.9
   clknet_leaf_224_clk_core  19     281.5-282.3     22     283.6-284.9
   clknet_leaf_191_clk_core  18     282.1-282.6     21     284.2-285.0
   clknet_leaf_193_clk_core  18     285.5-285.8     19     286.2-286.6
   all 13 leaves             232    278.4-285.8     268    281.4-286.6
   ========================  =====  ==============  =====  ==============

Each leaf's sinks arrive 0.7 to 4.9 ps later, because each leaf buffer
drives up to three more sinks, and the skew within a leaf stays under
2 ps. Over the 13 leaves the spread fell from 7.4 to 5.1 ps, and the mean
clk_core latency that the port budgets count from moved by less than
0.1 ps.

6. Power, IR drop and layout
============================

Power at the workload at TT (the workload run of the patched bench, 156.4
us) is 114.5 mW against eco_02's 114.6 mW: sequential 27.2 (27.2),
combinational 9.0 (9.0), clock network 10.5 (10.5) and SRAM macros 67.8
(67.8) mW, the last an estimate from the typical-only views; leakage within
the total 1.3 mW. The static IR drop is 1.52 % on VDD (10.7 mV) and 1.45 %
on VSS (10.1 mV), against 1.52 % and 1.45 % in run eco_02, with the 3 %
limit per rail.

.. image:: pictures/eco2_02_cells.png
   :width: 600

The picture shows the placed cells, with the ECO's cells in red and its
flip-flops in blue: the cones of the register file in the channel between
the east CM column and the HD column and along the rows north of the CM
columns, and done_iterations at the north end of the scheduler. The routed
layout is runs/pictures/eco2_02_routed.png.

7. Not checked here
===================

The release bars (--release) were not applied to this level's runs, and
the five levels were not rebuilt and signed off together: that is the
release run of release 1.3, which was not run. The bench ran on the RTL,
the synthesized netlist and the routed netlist in sign-off (gatesim), and
no chip-level run read the hand-off views.
