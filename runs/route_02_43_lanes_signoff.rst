.. ---------------------------------------------------------------------------
.. route_02_43_lanes_signoff.rst : 43 lanes routed, first whole sign-off run
.. ---------------------------------------------------------------------------

==============================================
Run route_02: 43 lanes to GDS, first sign-off
==============================================

1. Run
======

The 43-lane netlist of run place_02 went through the whole layout flow with
the 0.96 um gap between stacked macros of run route_01, in its own build
folder, with ``make finish FLOW=build/flow_be43 FLOW_THREADS=6``. The stages
from the floorplan to detailed placement took about 1 min 40 s, the clock
tree 62 s, global routing 55 s, detailed routing 67 s, and the finishing
stage and the GDS merge 58 s and 49 s. The sign-off command then ran alone on the final
DEF and GDS::

   signoff run signoff/dtmb_fec.toml -D flow=build/flow_be43 --out build/signoff/be_full -j 6

It took 62 min, of which the timing checks took about 55.

2. Layout result
================

Detailed routing ended with no violation, and the flow's own timing on
extracted wires met setup and hold at every corner. Sign-off agreed within
6 ps. Table 1 compares the two.

.. table:: Table 1. Flow and sign-off timing (ps)

   ======================  ==========  ==========
   Figure                  Flow        Sign-off
   ======================  ==========  ==========
   Setup slack, SS         95.8        100.6
   Hold slack, SS          21.8        20.2
   Hold slack, TT          13.8        13.0
   Hold slack, FF          6.2         6.8
   ======================  ==========  ==========

Sign-off passed timing (slack, sdc, constrained, exceptions, electrical,
corners, parasitics), placement, macros, grid, routing, drc (no marker
beyond the stock rules), lvs, crossings, equivalence with synthesis and the
RTL, bench, power (113 mW) and the throughput goal. The port registers lie
within 13 ps of their clock's mean arrival at every corner (at most 45 ps
for clk_core).

3. Failures
===========

Two items failed on the layout::

   FAIL  clocks  slew/func/TT: 97.051 ps (at most 60), u_decoder.u_check.staged_word[162]$_DFF_P_/CLK; 112 of 17894 pins over
   FAIL  ir      drop/VDD: 3.8069 % (at most 3), 26.6 mV at clkbuf_4_2_0_clk_core (57.888, 122.31)
                 error drop/VSS: power.sources: ['M9', 30.96, 44.64] lies on no wire of VSS

The clock stage had hung each SRAM clock pin on the leaf net of its nearest
flip-flop. A macro clock pin loads 25 fF, as much as fifty flip-flops, and
CM2 and CM3 shared the leaves of CM0 and CM1, 33 um away, so the flip-flops
on those ten leaves saw slow edges. Run route_03 gives each macro a leaf
buffer of its own.

The VSS feed points were placed on the VDD straps' pitch offset by one strap
pitch, which misses the VSS straps by 3.2 um. They now lie on every second
VSS strap. With the 30 VDD points, the least drop at any cell is already
9.3 mV and the average 16.8 mV, so most of the VDD drop lies below M9 in the
M5 to M7 straps and their vias, which a denser feed does not remove.

The other failures are not the layout's: 26 register-port inputs that
synthesis leaves unread (structure), line and branch coverage of 71.5 % and
63.4 % (coverage), the workload run on the RTL as Yosys reads it (mutants),
seven gate-level runs from random starts (gatesim), and no recorded row in
runs/signoff.csv (record).
