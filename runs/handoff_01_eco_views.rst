.. ---------------------------------------------------------------------------
.. handoff_01_eco_views.rst : hand-off views of the ECO database
.. ---------------------------------------------------------------------------

==========================================
Run handoff_01: hand-off views of the ECO
==========================================

1. Run
======

The views were built from the ECO database of run eco_02 with the updated
extraction rules, and each corner's Liberty view was compared with the
routed database's timing at that corner::

   make handoff FLOW_THREADS=4
   make handoff_arcs HANDOFF_CORNER=SS      (and TT, FF)

The first build (commit 041d733) extracted the hand-off's SPEF in the layout
tool. Compared with timing on sign-off's own SPEF of run eco_02, ten of the
24 arcs at SS were more than 3 ps off, the worst at pass_in[0]::

   pass_in[0] setup rise: 20.47 ps from the view, 11.33 ps on the layout
   pass_in[0] hold rise: 48.06 ps from the view, 57.81 ps on the layout
   handoff_arcs: FAIL, 10 faults over 24 arcs (tolerance 3.0 ps)

The view asked 9.8 ps less hold at pass_in[0] than sign-off's parasitics
give, which would let the top's pass-through hop look better than it is. The
cause is the extraction engine: the layout tool's extraction and sign-off's
differ net by net, as run eco_02's record describes for hold. Since commit
da21d79 the SPEF is extracted in OpenROAD from the final DEF, with the
platform's via resistance and the given rules, as sign-off extracts it. The
SS file then equals sign-off's SS.spef of run eco_02 in every line but the
date.

2. Views
========

Table 1 lists the views in build/eco/handoff and their sizes. The SPEF of
each corner holds the same extraction, because the kit has one set of rules.

.. table:: Table 1. Hand-off views of run eco_02's database

   ======================  ============  ==========================================
   File                    Bytes         Content
   ======================  ============  ==========================================
   dtmb_fec.gds            166,236,050   layout, cells merged from the kit's GDS
   dtmb_fec.v              17,902,174    routed netlist, 85,283 standard cells
   dtmb_fec.lef            323,980       abstract: 1,469 signal pins, VDD and VSS
                                         on M9, obstructions on M1 to M8
   dtmb_fec_func.sdc       5,854,110     functional mode as timed on the layout
   dtmb_fec_shift.sdc      5,855,500     shift mode as timed on the layout
   dtmb_fec_model.sdc      5,714,153     func without set_driving_cell, for the
                                         Liberty views
   dtmb_fec_SS.spef        161,723,550   parasitics, updated rules (also TT, FF)
   dtmb_fec_SS.lib         3,981,184     timing model at SS
   dtmb_fec_TT.lib         4,022,406     timing model at TT
   dtmb_fec_FF.lib         4,022,471     timing model at FF
   pin_order.cfg           1,283         pin order
   ======================  ============  ==========================================

3. Liberty against the layout
=============================

handoff_arcs reads each view's arcs and times the same arcs in OpenROAD on
the routed database with the hand-off SPEF of that corner, which is
sign-off's extraction, and the full functional constraints. The clock-to-
output arcs of a view carry no derate, so the top applies its own 5 % (0.95
early, 1.05 late), and the script does the same before it compares. Table 2
gives the arcs at SS in ps; rise and fall data give two lines each in the
log, and the table shows the rise.

.. table:: Table 2. Arcs at SS, view against layout timing (ps)

   ============  ========  =========  ======  ======  ==========
   Port          Clock     Arc        View    Layout  Difference
   ============  ========  =========  ======  ======  ==========
   pass_in[0]    clk_fab   setup      10.41   11.33   -0.92
   pass_in[0]    clk_fab   hold       59.12   57.81   +1.31
   pass_out[0]   clk_fab   late       415.82  414.06  +1.75
   pass_out[0]   clk_fab   early      360.10  359.15  +0.95
   llr_data[0]   clk_core  setup      -48.81  -48.49  -0.31
   llr_data[0]   clk_core  hold       140.80  140.13  +0.67
   ts_tdata[0]   clk_core  late       554.49  553.02  +1.47
   ts_tdata[0]   clk_core  early      474.15  473.39  +0.75
   reg_wdata[0]  clk_reg   setup      120.23  120.93  -0.70
   reg_wdata[0]  clk_reg   hold       -72.12  -73.22  +1.11
   reg_rdata[0]  clk_reg   late       308.55  307.10  +1.46
   reg_rdata[0]  clk_reg   early      270.52  269.67  +0.85
   ============  ========  =========  ======  ======  ==========

All 24 arcs agree within 1.75 ps at SS, 1.74 ps at TT and 1.62 ps at FF::

   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 1.75 ps
   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 1.74 ps
   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 1.62 ps

The differences over 1 ps have three causes, each traced on the frozen
database's views first:

* Each output pin of a view carries a capacitance for the block's own wire
  (0.61 fF on pass_out[0]), which the top adds to its load. With the view's
  delay looked up at 10 fF plus that capacitance, the late arcs come out 1.5
  to 1.75 ps above the layout's timing.
* A view is read between its index points by linear interpolation. With the
  port's slew and load forced onto index points, the setup and hold
  differences fell to 0.1 ps or less, so interpolation gives about 1 to
  1.4 ps of the hold differences at pass_in[0].
* At reg_wdata[0] the timer that writes the view computes a different early
  slew out of the cell before the register than OpenROAD does, which moves
  the flip-flop's hold time by about 1 ps.

The views are optimistic by up to 0.93 ps for setup at the inputs, and
through their early arcs by up to 1.06 ps for hold after the outputs. They
are pessimistic for hold at the inputs (up to 1.31 ps) and for the late arcs
(up to 1.75 ps). A top that times with these views therefore keeps about
1 ps of margin on setup at the block's inputs and on hold behind its
outputs.

4. Not checked
==============

The Liberty views were compared at one bit of each port group. The abstract
LEF was checked by the writer's own pin check (every port on one edge, on
its group's layers) and was not read by a top-level router. The views rest on
the typical-only SRAM views, so timing through the macros is an estimate.
