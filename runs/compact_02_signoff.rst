.. ---------------------------------------------------------------------------
.. compact_02_signoff.rst : sign-off of the compact derivative
.. ---------------------------------------------------------------------------

==================================================
Run compact_02: sign-off of the compact derivative
==================================================

1. Run
======

The sign-off command ran every check on the routed database of run
compact_01 (commit 5445eba, build/compact), and wrote the derivative's
figures into runs/signoff.csv in the same run (commit 77b4d68). The own
checks followed on the same database::

   signoff run signoff/dtmb_fec_compact.toml -j 8 --record
   make LEVEL=compact CHECK_ON=routed check_layout check_scan check_reset \
        check_slvt check_passthrough check_banned

The run took 70 minutes. Every check passed, and record had nothing to
compare because it wrote the figures::

   PASS  routing      6 of 6 items passed, 2626 s
   PASS  ir           2 of 2 items passed, 2785 s
   PASS  drc          3 of 3 items passed, 3707 s
   PASS  sdc          24 of 24 items passed, 4093 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtmb_fec_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals and frozen checks::

   pass bench_cycles_per_codeword | 33942 (at most 50000)
   pass die_area_um2 | 42962 (at most 43000)
   pass ports | 0 changes
   pass pin_order | 0 changes

The derivative is signed off with the release bars by the release run of
release 1.2 (run release_03).

2. Results against release 1.0
==============================

Table 1 gives the sign-off figures beside those of release 1.0's ECO
database (run eco_02), which runs the same clock on the same kit.

.. table:: Table 1. Sign-off figures, derivative against run eco_02

   ===============================  =================  =================
   Figure                           eco_02             compact_02
   ===============================  =================  =================
   Die (um)                         240.192 x 222.480  193.104 x 222.480
   Die area (um2)                   53,438             42,962
   Utilization, routed              52.8 %             64.0 %
   Setup / hold, func SS (ps)       +39.7 / +47.6      +94.5 / +45.1
   Setup / hold, func TT (ps)       +182.2 / +30.1     +217.6 / +29.7
   Setup / hold, func FF (ps)       +255.4 / +18.6     +276.9 / +18.6
   Setup / hold, shift SS (ps)      +116.8 / +47.6     +214.7 / +45.1
   Setup / hold, shift FF (ps)      +512.3 / +18.6     +496.9 / +18.6
   Cells after synthesis            61,047             61,112
   Standard cells, routed           85,283             78,390
   SLVT share, routed               0.0 %              3.8 %
   Cell area (um2)                  12,308.8           11,538.6
   Wire length (um)                 882,931            866,502
   IR drop VDD / VSS                1.52 / 1.45 %      1.22 / 1.34 %
   Power at the workload, TT        114.6 mW           114.2 mW
   Clock latency clk_core, SS       306.9 ps           305.9 ps
   Port skew (all clocks), SS       11.7 ps            10.6 ps
   DRC markers, router violations   0, 0               0, 0
   Banned cells, netlist / GDS      0 / 0              0 / 0
   Cycles per codeword              33,942             33,942
   Mutants caught                   90 %               90 %
   ===============================  =================  =================

The sign-off command counts 61,102 synthesized cells where the synthesis
report gives 61,112. The frozen check's cell counts (18,590 added, 25,483
removed, 28,501 resized, 59,810 moved) only say that the derivative is a new
layout, which is intended. The die carries five VDD and four VSS bump
columns instead of six and five, and the IR drop is still below release
1.0's. The worst VDD point is a clock buffer at (7.29, 133.65) um and the
worst VSS point an HD-buffer register at (189.89, 36.18) um, both near the
die's edges.

Table 2 gives the worst slack by path class from scripts/path_classes.tcl on
sign-off's parasitics, setup at SS and hold at FF.

.. table:: Table 2. Worst slack by path class (ps)

   ======================  ============  ============  ===========  ===========
   Class                   Setup SS,     Setup SS,     Hold FF,     Hold FF,
                           eco_02        compact_02    eco_02       compact_02
   ======================  ============  ============  ===========  ===========
   layer scheduler         +55.5         +114.2        \-           +22.8
   BCH log                 +50.6         +176.9        \-           +27.2
   output stage            +39.7         +94.5         \-           +28.7
   from ts_tready          +39.7         +94.5         +29.2        +29.2
   to stream outputs       +220.0        +158.7        +63.2        +71.1
   from LLR inputs         +118.9        +143.4        +24.2        +26.4
   to llr_ready            +183.9        +214.4        +146.9       +146.6
   rotator and lane array  +81.5         +114.0        \-           +21.2
   from macro outputs      +136.9        +138.6        \-           +166.1
   to macro inputs         +158.8        +147.0        \-           +23.1
   ======================  ============  ============  ===========  ===========

The dashes mark classes whose hold was not tabled for run eco_02.

3. Worst paths
==============

The three worst setup paths at SS run from ts_tready into the output
stage's data registers, as in release 1.0::

   max   94.5  ts_tready -> u_output.ts_tdata[108], largest stage rebuffer6369 (BUFx4f) 66.7 ps
   max  110.8  ts_tready -> u_output.ts_tdata[111], largest stage hold16396 (HB2xp67) 59.1 ps
   max  110.9  ts_tready -> u_output.ts_tdata[96],  largest stage hold16396 (HB2xp67) 59.1 ps

The enable fans out from the port on the east edge to the 128 data
registers of the output stage, which now stand in the rows south of the CM
and HD columns. A hold buffer sits at the port, because the input's earliest
arrival is 0 ps. The path has 54.8 ps more than in the ECO database, whose
netlist is the frozen design's with the banned cells mapped, where the
derivative's netlist was synthesized and repaired on the updated kit.

The worst hold path at FF runs between two registers of the lane array's
bypass pipeline, a step of a scan chain::

   min   18.8  u_decoder.u_lanes.g_bypass.bypass_6[321] -> bypass_6[244], largest stage the register's QN (SDFHx1) 37.8 ps

The sign-off command gives 18.6 ps at FF in both modes. The flow's repair on
its own extraction kept 16 ps of hold margin and ended at +18.8 ps at FF.
Sign-off's extraction gave +18.6 ps, so 0.2 ps of the flow's figure was
spent between the two extractions and the whole 16 ps margin survives, with
2.6 ps over it. The flow's last setup figure at SS (+98.7 ps) was 4.2 ps
above sign-off's.

4. Own checks
=============

Table 3 gives the own checks on the routed database.

.. table:: Table 3. Own checks

   ==================  ========================================================  ======
   Check               Result                                                    Status
   ==================  ========================================================  ======
   check_layout        die 193.104 x 222.480 um (42,962 um2), core aspect        PASS
                       1.156, 60.2 % at the start, pins on their edges and
                       stretches (pass_in and pass_out within 9.936 to
                       43.186 um), macro orientation, signals on M2 to M7,
                       8 chains
   check_scan          8 chains, 256 bits through each                           PASS
   check_reset         RTL and netlist, no unknown control output                PASS
   check_slvt          3.8 % of 78,390 cells (limit 32 %)                        PASS
   check_passthrough   setup at SS: in +359.7, out +340.3 ps; hold at FF: in     PASS
                       +22.9, out +54.2 ps (650 ps each way)
   check_banned        netlist 0 of 78,390 cells; GDS 0 placed, 0 defined of     PASS
                       297 structures
   ==================  ========================================================  ======

The pass-through input uses 215.3 ps of its 575 ps inside the block and the
output 234.7 ps, so a chain of derivatives leaves the top 775.0 ps for each
hop (757.2 ps with release 1.0's ECO database).

5. Not checked
==============

Timing, power and IR drop through the SRAM macros rest on their
typical-only views and are estimates. The DRC deck ran on 92 of the die's
460 windows, the command's sample, and ASAP7 has no antenna rules. The
routed picture is runs/pictures/compact_02_routed.png.
