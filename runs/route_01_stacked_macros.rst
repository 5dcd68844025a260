.. ---------------------------------------------------------------------------
.. route_01_stacked_macros.rst : first routing at 64 lanes, abutting macros
.. ---------------------------------------------------------------------------

=============================================
Run route_01: 64 lanes, abutting macro stacks
=============================================

1. Run
======

The clock tree, global routing and detailed routing stages ran for the first
time on the 64-lane placed database of run place_01, copied to its own build
folder, with ``make detail_route FLOW=build/flow_be FLOW_THREADS=6``. The
clock tree stage built the three trees with the SRAM clock pins off the tree,
hung each macro on the leaf net of its nearest flip-flop, read the
constraints again against the built tree and repaired setup at SS and hold at
SS and FF. The stages took 39 s, 75 s and 46 s.

2. Result
=========

The clock tree and global routing closed. Detailed routing ended with 16
violations after six rounds and stopped the stage, so no routed database was
written. Every violation lies on M4 at the seam between two stacked macros,
where the lowest pin of the upper macro meets the obstruction of the lower
one::

   violation type: Short
     srcs: net:u_decoder.u_posterior._1027_ inst:u_decoder.u_posterior.u_pm1.u_macro
     bbox = (55.2370, 72.7680) - (55.2820, 72.7920) on Layer M4
   violation type: Metal Spacing
     srcs: net:u_decoder.u_check._0697_ inst:u_decoder.u_check.u_cm0.u_macro
     bbox = (139.5360, 118.5600) - (139.6090, 118.6080) on Layer M4
   [WARNING DRT-9910] 16 violations are left after 6 rounds; this layout does not close.

The violations sit at the three PM seams, the two CM seams and the HD seam.
Table 1 gives the figures of the stages that closed.

.. table:: Table 1. Figures at 64 lanes

   ==================  ==========  ==========  ==========  ==========  ========  ======  ===========
   Stage               SS setup    SS hold     FF hold     TNS (ps)    Overflow  DRC     Area (um2)
   ==================  ==========  ==========  ==========  ==========  ========  ======  ===========
   clock tree          7.7         20.1        10.0        0.0         -         -       28,559
   global route        49.8        30.5        6.2         0.0         0         -       28,771
   detailed route      -           -           -           -           -         16      -
   ==================  ==========  ==========  ==========  ==========  ========  ======  ===========

Slacks are in ps on the stage's own parasitics. The global-routed database
holds 105,791 components.

3. Cause and fix
================

The macros' signal pins on M4 run along the long edge from 48 nm above the
bottom of the macro to within 0.17 um of its top, on every M4 track. The
floorplan stacked PM0 to PM3, CM0 and CM1, CM2 and CM3, and HD0 and HD1 with
no space between them, so the wire into the edge pin of one macro runs 48 nm
from the obstruction of its neighbour, which breaks the M4 spacing rule for
wide metal. The router can find no other way in.

The floorplan now places stacked macros 0.96 um (20 M4 tracks) apart, which
keeps every pin on its track. The PM column grows by 2.88 um into the rows
north of PM3, and the CM and HD columns by 0.96 um. Run route_02 routes the
43-lane design with that gap.
