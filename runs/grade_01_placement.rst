.. ---------------------------------------------------------------------------
.. grade_01_placement.rst : first layout of the 1.25 GHz grade
.. ---------------------------------------------------------------------------

==============================================
Run grade_01: the 1.25 GHz grade, first layout
==============================================

1. Run
======

The grade was synthesized at 800 ps on the updated kit with the LVT, RVT and
SLVT libraries, and taken through placement, the clock tree and global
routing, where it was judged, then on to detailed routing, the repair on
extracted wires and the finishing stage (commit 5e5b875, build/1g25)::

   make LEVEL=1g25 place           (4 flow threads)
   make LEVEL=1g25 global_route    (6 flow threads)
   make LEVEL=1g25 finish          (6 flow threads)

The same commit rebuilt from synthesis at the pinned six flow threads
(``make grade``) gave a byte-identical DEF and netlist, so this run's figures
are those of the pinned build.

2. Synthesis
============

Table 1 gives the synthesized netlist beside release 1.0's. The count grew by
three cells, well inside the 10 % that would need a cause. SLVT cells went
where synthesis's own estimate needed them, and none of the banned cells
appears. Synthesis estimated the 800 ps clock as met with 1 ps to spare,
against 5 ps at 909 ps for release 1.0.

.. table:: Table 1. Synthesized netlist

   ==============================  ===========  ===========
   Figure                          Release 1.0  Grade
   ==============================  ===========  ===========
   Cells                           61,047       61,050
   Registers                       17,894       17,894
   Cell area (um2)                 23,089.0     23,172.9
   SLVT cells                      0            1,950 (3.2 %)
   Banned cells                    30,558       0
   ==============================  ===========  ===========

3. Placement and global routing
===============================

At detailed placement, with scan flip-flops, clock gates, OCV and
uncertainty in and ideal clocks, every path class met 800 ps at SS. Table 2
gives the worst setup and hold slack by class from scripts/path_classes.tcl
on the placed DEF with the placement estimate. SLVT cells were 2,711 of
67,894 (4.0 %).

.. table:: Table 2. Worst slack at SS by path class, placed, ideal clocks (ps)

   ======================  =====  =====
   Class                   Setup  Hold
   ======================  =====  =====
   layer scheduler         +49.8  +70.0
   BCH log                 +69.4  +54.1
   output stage            +80.5  +59.5
   from ts_tready          +80.5  +59.5
   to stream outputs       +117.4 +133.4
   from LLR inputs         +89.4  +26.8
   to llr_ready            +75.9  +275.2
   rotator and lane array  +71.4  +65.0
   from macro outputs      +165.1 +183.8
   to macro inputs         +147.5 +46.1
   ======================  =====  =====

The clock tree stage read -106.3 ps at SS before repair, on 3 endpoints, and
+8.6 ps after it, with hold at FF +10.0 ps. Global routing met both before
detailed routing was started::

   global_route: SS     setup        28.9          0.0        0
   global_route: SS     hold         33.2          0.0        0
   global_route: FF     setup       179.4          0.0        0
   global_route: FF     hold         10.3          0.0        0
   global_route: slew 0, capacitance 0, fanout 0 violations
   global_route: Design area 26263 um^2 51% utilization.

The first global route left 81 gcells over capacity by one or two tracks
(frozen design: 69), 58 of them horizontal. 62 lie between x = 40 and 60 um,
over the east half of the posterior column, and 17 between 60 and 80 um,
where the posterior macros' pins face the decoder. Incremental
routing after repair ended with no overflow (every crowded gcell edge had
free tracks after the router's three passes), so the classes were judged
closed enough for detailed routing. The placed picture is
runs/pictures/grade_01_placed.png.

4. Routing and repair on extracted wires
========================================

Detailed routing ended with no violation. The repair on the flow's own
extraction, with the 16 ps hold margin, added 2,952 hold buffers and resized
13 cells (+172 um2), and their nets were routed again without markers::

   routed_repair: SS     setup        29.5          0.0        0
   routed_repair: SS     hold         47.5          0.0        0
   routed_repair: FF     setup       185.3          0.0        0
   routed_repair: FF     hold         18.2          0.0        0

5. Failures and fixes
=====================

The first finishing stage stopped at fill::

   [ERROR DPL-0050] No fillers found for SLVTN.

Rows that hold SLVT cells take fill of the same flavour, so the grade's
settings add the SLVT fill cells to the list. The own checks then failed
check_layout on the routed database::

   scan: chain 0 does not end at scan_out[0]
   scan: chain 4 does not end at scan_out[4]
   scan: chain 6 does not end at scan_out[6]
   scan: 5864 scan flip-flops are in no chain

Repair had put clock inverters (CKINVDCx16) on three chains, where the chain
tracers of check_floorplan.tcl and scan_chains.py followed only BUF, HB and
INV cells. With CKINVDC added, all 17,888 scan flip-flops are chained and
the shift simulation passes 256 bits through each of the eight chains.

6. Not checked here
===================

The sign-off command was run on this database in run grade_02.
