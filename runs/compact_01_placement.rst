.. ---------------------------------------------------------------------------
.. compact_01_placement.rst : first layout of the compact derivative
.. ---------------------------------------------------------------------------

=====================================================
Run compact_01: the compact derivative, first layout
=====================================================

1. Run
======

The regions of release 1.0's floorplan were measured on the routed databases
of runs eco_02 and grade_02 (specification, section 17.3), and the first
arrangement was written from them: the PM column, its corridor and the
77.8 um of the rotator and lanes keep their widths, and the 47.088 um come
out of the ingest strip, the CM channel, the CM to HD gap and the output
region (specification, Table 23). The derivative was synthesized at 909 ps on
the updated kit, placed and judged at global routing, then routed, repaired
on extracted wires and finished (commit 5445eba, build/compact, eight flow
threads)::

   make LEVEL=compact place          FLOW_THREADS=8
   make LEVEL=compact check_floorplan
   make LEVEL=compact global_route   FLOW_THREADS=8
   make LEVEL=compact finish         FLOW_THREADS=8

Synthesis to detailed placement took 5 minutes, the clock tree and global
routing 3, and routing to the GDS 4. The region measures come from
scripts/region_usage.py and the gcell counts by region from
scripts/congestion_map.py.

2. Synthesis
============

Table 1 gives the synthesized netlist beside release 1.0's and the grade's.
The count grew by 65 cells over release 1.0's (0.1 %), and no banned cell
appears.

.. table:: Table 1. Synthesized netlist

   ==============================  ===========  ===========  ===========
   Figure                          Release 1.0  Grade        Compact
   ==============================  ===========  ===========  ===========
   Cells (synthesis report)        61,047       61,050       61,112
   Cell area, LEF (um2)            8,763.7      8,847.6      8,840.0
   Cell area after scan (um2)      10,067.8     10,151.6     10,144.0
   SLVT cells (check_slvt)         0            3.2 %        1,534 (2.5 %)
   Banned cells                    30,558       0            0
   ==============================  ===========  ===========  ===========

With the macros' 14,651 um2 the derivative's core of 41,185 um2 starts at
60.2 %. check_floorplan on the placed database::

   outline      core 188.784 x 218.160 um, die 193.104 x 222.480 um = 42962 um2, aspect 1.156
   utilization  60.2% at the start, 62.2% placed
   check_floorplan: PASS

3. Placement
============

With scan flip-flops, clock gates, OCV and uncertainty in and ideal clocks,
detailed placement met 909 ps at SS (WNS 0.0 ps, TNS 0.0 ps). Table 2 gives
the worst slack of each path class (scripts/path_classes.tcl on the placed
DEF, SS, placement estimate). The worst class is the stream outputs at
+104.4 ps, 11.5 % of the period, well inside the 5 % that the placed timing
may miss.

.. table:: Table 2. Placed slack by path class, SS (ps)

   ======================  ======  =====
   Class                   Setup   Hold
   ======================  ======  =====
   layer scheduler         +114.1  +68.2
   BCH log                 +134.1  +69.2
   output stage            +169.1  +51.7
   from ts_tready          +186.7  +51.7
   to stream outputs       +104.4  +161.9
   from LLR inputs         +109.6  +20.1
   to llr_ready            +113.3  +346.1
   rotator and lane array  +133.9  +57.9
   from macro outputs      +188.4  +182.8
   to macro inputs         +202.8  +51.1
   ======================  ======  =====

The three worst setup paths and the worst hold path, with the stage of the
largest delay::

   max  104.4  u_output.ts_tdata[100] -> ts_tdata[100], largest stage the register's QN (SDFHx2) 139.9 ps
   max  109.6  llr_channel[0] -> u_ingest.ready_q, largest stage u_ingest._0354_ (XOR2x1) 58.9 ps
   max  110.4  u_bch_syndrome.column1[1] -> u_hd_buffer.column_select[0], largest stage the register's QN 100.8 ps
   min   20.1  llr_data[484] -> u_ingest.beat_data[484], largest stage input8911 (HB1xp67) 28.7 ps

The stream output path crosses from the output stage, now in the rows south
of the CM and HD columns, to the east pins at 20 to 118 um. The placed
picture is runs/pictures/compact_01_placed.png.

4. Global routing
=================

The first global route left 57 gcell edges over the adjusted capacity (the
router keeps a quarter of each layer's tracks for the detailed router), every
one with free tracks, so there was no overflow. After repair 51 edges were
over the adjusted capacity, again all with free tracks::

   [INFO GRT-9010] 57 gcell edges exceed the adjusted capacity by 57 tracks; all have free tracks.
   [INFO GRT-9010] 51 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.

Table 3 gives the gcells over the adjusted capacity by region beside the
grade's first global route (run grade_01) and release 1.0's (run final_01).
The crowding stays where it was, at the PM pins, and is lower than in either
released layout, because the lanes' region and the PM corridor kept their
widths while the macros to the east came closer.

.. table:: Table 3. Gcells over the adjusted capacity by region

   ==============================  ========  ========  =========  ============
   Region                          final_01  grade_01  compact,   compact,
                                   first     first     first      after repair
   ==============================  ========  ========  =========  ============
   ingest and context              0         0         0          0
   PM column and corridor          64        58        42         35
   rotator and lane array          5         21        13         16
   of which the first 10 um        4         20        8          13
   CM columns, channel, HD         0         2         0          0
   output region, rows N and S     0         0         0          0
   all                             69        81        55         51
   ==============================  ========  ========  =========  ============

The maps are runs/pictures/compact_01_congestion.png (first route),
runs/pictures/compact_01_congestion_repaired.png (after repair) and
runs/pictures/grade_01_congestion.png (the grade, for comparison). Timing on
the global routes after repair::

   global_route: SS     setup        92.3          0.0        0
   global_route: SS     hold         34.2          0.0        0
   global_route: FF     setup       269.2          0.0        0
   global_route: FF     hold         12.4          0.0        0
   global_route: slew 0, capacitance 0, fanout 0 violations

With no overflow after repair and setup met by 92.3 ps, the arrangement went
on to detailed routing. No second arrangement was needed.

5. Routing and repair on extracted wires
========================================

Detailed routing ended with no violation. The repair on the flow's own
extraction, with the 16 ps hold margin, added 2,923 hold buffers and resized
2 cells (+170.5 um2), and their nets were routed again without markers::

   detail_route:  FF     hold          5.0          0.0        0
   routed_repair: SS     setup        98.7          0.0        0
   routed_repair: SS     hold         45.5          0.0        0
   routed_repair: FF     setup       278.4          0.0        0
   routed_repair: FF     hold         18.8          0.0        0
   routed_repair: Design area 26360 um^2 64% utilization.

Table 4 gives the routed regions of the derivative (scripts/region_usage.py
with scripts/regions_compact.txt on the final DEF). The output stage moved
into the rows south of the CM and HD columns, the register file and the BCH
log into those north, and the BCH syndrome unit into the strip east of HD,
whose vertical layers now carry the most demand outside the lane array.

.. table:: Table 4. Routed regions of the derivative

   ==============================  ========  =========  =======  =============
   Region                          Width um  Cells um2  Density  Worst layer
   ==============================  ========  =========  =======  =============
   ingest and context              7.8       479        37 %     M5 30 %
   PM column and corridor          35.4      317        36 %     M6 24 %
   rotator and lane array          77.8      8,803      53 %     M5 38 %
   first 10 um of the lane array   10.0      1,301      60 %     M5 61 %
   CM channel                      6.6       no rows    \-       M5 14 %
   output region east of HD        10.1      716        39 %     M5 54 %
   rows south of CM and HD         57.8      658        48 %     M4 27 %
   rows north of CM and HD         57.8      566        47 %     M4 26 %
   ==============================  ========  =========  =======  =============

The routed database holds 78,390 standard cells (84,225 with taps), 3.8 % of
them SLVT. The routed picture is runs/pictures/compact_02_routed.png.

6. Not checked here
===================

The sign-off command and the own checks on this database are run
compact_02.
