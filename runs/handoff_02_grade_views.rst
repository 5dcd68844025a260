.. ---------------------------------------------------------------------------
.. handoff_02_grade_views.rst : hand-off views of the 1.25 GHz grade
.. ---------------------------------------------------------------------------

====================================================
Run handoff_02: hand-off views of the 1.25 GHz grade
====================================================

1. Run
======

The views were built from the grade's routed database of run grade_01
(signed off in run grade_02) with the updated extraction rules, and each
corner's Liberty view was compared with the routed database's timing at that
corner, with the scripts of commit 5e219df::

   make LEVEL=1g25 handoff FLOW_THREADS=4
   make LEVEL=1g25 handoff_arcs HANDOFF_CORNER=SS      (and TT, FF)

The SS SPEF of the hand-off equals sign-off's SS.spef of run grade_02 in
every line but the date.

2. Views
========

Table 1 lists the views in build/1g25/handoff and their sizes. They have the
same names as release 1.0's, because the grade is the same cell, dtmb_fec,
with the same pins.

.. table:: Table 1. Hand-off views of the grade

   ======================  ============  ==========================================
   File                    Bytes         Content
   ======================  ============  ==========================================
   dtmb_fec.gds            166,075,936   layout, cells merged from the kit's GDS,
                                         SLVT cells included
   dtmb_fec.v              16,907,383    routed netlist, 79,082 standard cells
   dtmb_fec.lef            323,980       abstract, the same size as release 1.0's
   dtmb_fec_func.sdc       5,865,811     functional mode at 800 ps as timed on
                                         the layout
   dtmb_fec_shift.sdc      5,867,201     shift mode as timed on the layout
   dtmb_fec_model.sdc      5,725,854     func without set_driving_cell, for the
                                         Liberty views
   dtmb_fec_SS.spef        157,748,441   parasitics, updated rules (also TT, FF)
   dtmb_fec_SS.lib         3,831,807     timing model at SS
   dtmb_fec_TT.lib         3,895,213     timing model at TT
   dtmb_fec_FF.lib         3,893,123     timing model at FF
   pin_order.cfg           1,283         pin order, release 1.0's
   ======================  ============  ==========================================

3. Liberty against the layout
=============================

handoff_arcs compares 24 arcs in each corner with the layout timed on the
hand-off SPEF and the grade's functional constraints. TT and FF agree within
the 3.0 ps tolerance. At SS one arc is 0.01 ps over it::

   handoff_arcs: FAIL, 1 faults over 24 arcs (tolerance 3.0 ps)
   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.83 ps
   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.66 ps

Table 2 gives the arcs at SS in ps, rising data.

.. table:: Table 2. Arcs at SS, view against layout timing (ps)

   ============  ========  =========  ======  ======  ==========
   Port          Clock     Arc        View    Layout  Difference
   ============  ========  =========  ======  ======  ==========
   pass_in[0]    clk_fab   setup      9.55    10.03   -0.49
   pass_in[0]    clk_fab   hold       58.35   57.53   +0.81
   pass_out[0]   clk_fab   late       449.45  448.08  +1.37
   pass_out[0]   clk_fab   early      392.43  391.69  +0.74
   llr_data[0]   clk_core  setup      -90.15  -89.17  -0.98
   llr_data[0]   clk_core  hold       181.88  180.27  +1.62
   ts_tdata[0]   clk_core  late       578.09  575.08  +3.01
   ts_tdata[0]   clk_core  early      498.58  496.76  +1.82
   reg_wdata[0]  clk_reg   setup      77.89   78.44   -0.55
   reg_wdata[0]  clk_reg   hold       -32.93  -34.16  +1.23
   reg_rdata[0]  clk_reg   late       307.19  305.86  +1.32
   reg_rdata[0]  clk_reg   early      265.67  264.90  +0.77
   ============  ========  =========  ======  ======  ==========

The ts_tdata[0] arcs differ most at every corner (late 3.01, 2.83 and
2.66 ps, early 1.82, 1.94 and 1.83 ps). The view's load axis has points at
0.203, 2.88, 11.52 and 23.04 fF, and the 10 fF load with the pin's own
0.2 fF falls between the second and third, where the clock-to-output delay
is linear interpolation of a curve that bends. The layout is timed at the
load itself. The writer chooses the points, so the view cannot be made
finer here. Both arcs come out later than the layout. The late arc is
3.01 ps pessimistic for setup at the stream mux, and the early arc is
1.82 ps optimistic for hold there, so a top that times with the SS view
should keep 2 ps of hold margin behind the stream outputs. The miss stays
listed against the 3.0 ps tolerance. Release 1.0's ECO views gave 1.47 ps
on the same late arc.

4. Not checked
==============

As for release 1.0's views, the Liberty views were compared at one bit of
each port group, the abstract was not read by a top-level router, and timing
through the macros rests on their typical-only views.
