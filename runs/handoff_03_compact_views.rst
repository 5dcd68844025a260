.. ---------------------------------------------------------------------------
.. handoff_03_compact_views.rst : hand-off views of the compact derivative
.. ---------------------------------------------------------------------------

========================================================
Run handoff_03: hand-off views of the compact derivative
========================================================

1. Run
======

The views were built from the derivative's routed database of run
compact_01 (signed off in run compact_02) with the updated extraction rules,
and each corner's Liberty view was compared with the routed database's
timing at that corner (commit 0446797)::

   make LEVEL=compact handoff FLOW_THREADS=4
   make LEVEL=compact handoff_arcs HANDOFF_CORNER=SS      (and TT, FF)

The SS SPEF of the hand-off equals sign-off's SS.spef of run compact_02 in
every line but the date.

2. Views
========

Table 1 lists the views in build/compact/handoff and their sizes. The cell
keeps the name dtmb_fec and release 1.0's pins, so the views have release
1.0's names. The abstract carries the derivative's outline.

.. table:: Table 1. Hand-off views of the derivative

   ======================  ============  ==========================================
   File                    Bytes         Content
   ======================  ============  ==========================================
   dtmb_fec.gds            141,161,368   layout, cells merged from the kit's GDS,
                                         SLVT cells included
   dtmb_fec.v              16,784,812    routed netlist, 78,390 standard cells
   dtmb_fec.lef            323,454       abstract, 193.104 x 222.480 um
   dtmb_fec_func.sdc       5,869,047     functional mode at 909 ps as timed on
                                         the layout
   dtmb_fec_shift.sdc      5,870,437     shift mode as timed on the layout
   dtmb_fec_model.sdc      5,729,090     func without set_driving_cell, for the
                                         Liberty views
   dtmb_fec_SS.spef        149,411,945   parasitics, updated rules (also TT, FF)
   dtmb_fec_SS.lib         3,904,154     timing model at SS
   dtmb_fec_TT.lib         3,958,881     timing model at TT
   dtmb_fec_FF.lib         3,949,229     timing model at FF
   pin_order.cfg           1,283         pin order, release 1.0's
   ======================  ============  ==========================================

The abstract's own check found every signal pin on its edge and layer::

   handoff_views: abstract with 1469 signal pins (645 west, 245 east, 291 south, 288 north),
     VDD and VSS on M9, 2335 obstruction rectangles on M1 to M8

VDD has 17 M9 straps, centred at x = 9.36 um + k x 10.8 um (k = 0 to 16),
and VSS 18, at x = 6.16 um + k x 10.8 um (k = 0 to 17), release 1.0's pitch
and offset cut at the narrower die.

3. Liberty against the layout
=============================

handoff_arcs compares 24 arcs in each corner with the layout timed on the
hand-off SPEF and the derivative's functional constraints. Every corner
agrees within the 3.0 ps tolerance::

   SS: handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.39 ps
   TT: handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.34 ps
   FF: handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.27 ps

Table 2 gives the arcs at SS in ps, rising data, with the clock derates
applied.

.. table:: Table 2. Arcs at SS, view against layout timing (ps)

   ============  ========  =========  =======  =======  ==========
   Port          Clock     Arc        View     Layout   Difference
   ============  ========  =========  =======  =======  ==========
   pass_in[0]    clk_fab   setup      -4.93    -4.69    -0.24
   pass_in[0]    clk_fab   hold       66.33    65.89    +0.44
   pass_out[0]   clk_fab   late       371.12   370.33   +0.78
   pass_out[0]   clk_fab   early      321.23   320.96   +0.27
   llr_data[0]   clk_core  setup      -101.96  -101.76  -0.20
   llr_data[0]   clk_core  hold       171.31   170.70   +0.60
   ts_tdata[0]   clk_core  late       576.63   575.39   +1.24
   ts_tdata[0]   clk_core  early      498.15   497.65   +0.49
   reg_wdata[0]  clk_reg   setup      114.58   115.96   -1.37
   reg_wdata[0]  clk_reg   hold       -65.12   -67.27   +2.16
   reg_rdata[0]  clk_reg   late       360.48   358.20   +2.29
   reg_rdata[0]  clk_reg   early      314.78   313.35   +1.42
   ============  ========  =========  =======  =======  ==========

The register port's arcs differ most at every corner (reg_rdata[0] late
2.39, 2.34 and 2.27 ps at its falling edge). The view gives reg_rdata[0]
later than the layout, which is pessimistic for setup at the receiver, and
asks 1.37 ps less setup at reg_wdata[0] than the layout, which is that much
optimistic, within the tolerance. The ts_tdata[0] late arc, 0.01 ps
over the tolerance in the grade's views (run handoff_02), differs by
1.24 ps here.

4. Not checked
==============

As for the other levels' views, the Liberty views were compared at one bit
of each port group, the abstract was not read by a top-level router, and
timing through the macros rests on their typical-only views.
