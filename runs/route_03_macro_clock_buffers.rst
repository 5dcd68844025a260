.. ---------------------------------------------------------------------------
.. route_03_macro_clock_buffers.rst : own leaf buffers for the SRAM clocks
.. ---------------------------------------------------------------------------

=============================================
Run route_03: a leaf buffer for each SRAM
=============================================

1. Cause and fix
================

In run route_02 the clock stage hung each SRAM clock pin on the leaf net of
its nearest flip-flop. The pin loads 25 fF, as much as fifty flip-flops, and
CM2 and CM3 joined the leaves of CM0 and CM1 33 um away, so 112 clock pins on
those leaves exceeded the 60 ps slew limit at TT (97.1 ps at worst).

The clock stage now gives each macro a leaf buffer of its own, placed beside
its clock pin and legalized before repair. The buffer is a copy of the leaf
buffer of the nearest flip-flop on the macro's branch (BUFx4f in all ten
cases) and is fed from the same net, so the macro keeps the flip-flops'
depth and the leaves stay as the tree builder made them. The flow then ran
from the clock tree on with ``make finish FLOW=build/flow_be43
FLOW_THREADS=6`` in 2 min 42 s, and the sign-off command ran alone again on
the new DEF and GDS (63 min)::

   signoff run signoff/dtmb_fec.toml -D flow=build/flow_be43 --out build/signoff/be_full -j 6

The VSS feed points of [power] were moved onto the VSS straps in the same
run.

2. Result
=========

Table 1 compares the two runs.

.. table:: Table 1. Before and after

   ==============================  ============  ============
   Figure                          route_02      route_03
   ==============================  ============  ============
   Clock-pin slew, TT (ps)         97.1          27.5
   Clock pins over 60 ps at TT     112           0
   Setup slack, SS (ps)            100.6         129.9
   Hold slack, FF (ps)             6.8           1.9
   Port skew, clk_core (ps)        13.0          12.8
   IR drop, VDD (%)                3.81          3.78
   IR drop, VSS (%)                no result     3.80
   Router violations               0             0
   Cell area (um2)                 11,378        11,399
   ==============================  ============  ============

The flow's own figures on extracted wires were 122.3 ps of setup slack at
SS and 3.1 ps of hold slack at FF after detailed routing, and the worst
clock-pin slew at TT, read on the final database, was 41.4 ps at the clock
pin of PM1.

Sign-off passed 25 checks, clocks among them, and failed gatesim,
structure, ir and record::

   PASS  clocks       18 of 18 items passed, 3778 s
   FAIL  ir           0 of 2 items passed, 2492 s
         fail drop/VDD: 3.778 % (at most 3), 26.4 mV at clkbuf_4_2_0_clk_core (57.888, 122.31)
         fail drop/VSS: 3.8007 % (at most 3), 26.6 mV at rebuffer8408 (57.564, 17.28)
   SIGNOFF FAIL dtmb_fec (not signed off): 25 passed; failed: gatesim, structure, ir, record

3. Open items
=============

Hold at FF passes by 1.9 ps only. Repair after global routing aims at 5 ps,
and detailed routing took 2 ps of it, so the routing section's hold margin
should rise before the kit-update ECO, which adds wire capacitance.


The static drop stays at 3.8 % on both rails. The least drop at any cell is
9.3 mV (1.3 %) with the 30 VDD feed points, and the worst cells sit beside
the PM column in the densest logic, so the drop lies mostly in the rails and
straps below M9 and their vias. A denser feed was not tried, since it would
only move the block's boundary condition. The grid's lower straps are the
place to act. The remaining failures (unread register-port inputs, gate
runs from random starts, no recorded row) are not the layout's and stand in
signoff/pending.
