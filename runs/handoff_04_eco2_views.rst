.. ---------------------------------------------------------------------------
.. handoff_04_eco2_views.rst : hand-off views of the iteration-monitor ECO
.. ---------------------------------------------------------------------------

===========================================================
Run handoff_04: hand-off views of the iteration-monitor ECO
===========================================================

1. Run
======

The views were built from the ECO level's routed database of run eco2_01
(signed off in run eco2_02) with the updated extraction rules, and each
corner's Liberty view was compared with the routed database's timing at
that corner (database of commit 87b5457, the third of run eco2_02)::

   make handoff_eco2 FLOW_THREADS=3
   make LEVEL=eco2 handoff_arcs HANDOFF_CORNER=SS      (and TT, FF)

The views took about 3 minutes. The SS SPEF of the hand-off equals the
SS parasitics that sign-off extracted from the same DEF, but for the date.

2. Views
========

Table 1 lists the views in build/eco2/handoff and their sizes. The cell
keeps the name dtmb_fec, the pins and the outline, so the abstract LEF and
the pin order file are byte for byte those of release 1.0's ECO database.
Everything else replaces release 1.0's views whole.

.. table:: Table 1. Hand-off views of the iteration-monitor ECO

   ======================  ============  ==========================================
   File                    Bytes         Content
   ======================  ============  ==========================================
   dtmb_fec.gds            167,071,766   layout, cells merged from the kit's GDS
   dtmb_fec.v              17,963,289    routed netlist, 85,514 standard cells
   dtmb_fec.lef            323,980       abstract, equal to release 1.0's
   dtmb_fec_func.sdc       5,873,754     functional mode as timed on the layout
   dtmb_fec_shift.sdc      5,875,144     shift mode as timed on the layout
   dtmb_fec_model.sdc      5,733,797     func without set_driving_cell, for the
                                         Liberty views
   dtmb_fec_SS.spef        162,855,290   parasitics, updated rules (also TT, FF)
   dtmb_fec_SS.lib         3,980,971     timing model at SS
   dtmb_fec_TT.lib         4,022,764     timing model at TT
   dtmb_fec_FF.lib         4,022,164     timing model at FF
   pin_order.cfg           1,283         pin order, equal to release 1.0's
   ======================  ============  ==========================================

The abstract's own check found every signal pin on its edge and layer::

   handoff_views: abstract with 1469 signal pins (645 west, 245 east, 291 south, 288 north),
     VDD and VSS on M9, 2335 obstruction rectangles on M1 to M8

3. Liberty against the layout
=============================

handoff_arcs compares 24 arcs in each corner with the layout timed on the
hand-off SPEF and release 1.0's functional constraints. Every corner agrees
within the 3.0 ps tolerance, with the same largest differences as release
1.0's ECO views (run handoff_01)::

   SS: handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 1.75 ps
   TT: handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 1.74 ps
   FF: handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 1.62 ps

The Liberty files themselves differ from release 1.0's in their table
indices and values (the SS view in some 45,000 lines of diff output), which was
not read further.

4. Not checked here
===================

The views were not read by a chip-level run, and the arcs were compared at
one port of each interface, as for the other levels.
