.. ---------------------------------------------------------------------------
.. final_01_signoff.rst : whole sign-off run of the frozen design
.. ---------------------------------------------------------------------------

======================================
Run final_01: frozen design, sign-off
======================================

1. Run
======

The frozen RTL (commit 14b595f) went through the whole flow in build/flow
with the power grid of commit 9dd690f, whose straps from M7 up stand at half
the pitch of run route_03, and with a hold margin of 10 ps after routing::

   make finish FLOW_THREADS=8
   signoff run signoff/dtmb_fec.toml --record --out build/signoff/final -j 8

The layout stages took about 8 minutes and the sign-off command 62 minutes.
The supply bumps of signoff/dtmb_fec.toml are 16 um pads at 43.2 um pitch
for each net, each given as five points along the M9 strap beneath it. The
own checks ran on the routed database with ``make check_layout check_scan
check_reset check_slvt check_passthrough eco_margin CHECK_ON=routed``.

2. Result
=========

Sign-off passed 27 checks and failed two, ir and record, on rows of the open
list alone. The list still named the IR drop and the missing record row
when the run read it, and both had been met by then::

   FAIL  ir           2 of 4 items passed, 2066 s
         fail pending/drop/VDD: nothing fails under the pending row dtmb_fec:ir:drop/VDD: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row dtmb_fec:record: remove the row
         note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dtmb_fec (not signed off): 27 passed; failed: ir, record

The drop itself was 1.49 % on VDD and 1.37 % on VSS. The rows were removed
after the run, and runs/signoff.csv holds its figures. Table 1 gives the
worst slack in each mode and corner.

.. table:: Table 1. Worst slack by mode and corner (ps)

   ======  ======  =======  ======
   Mode    Corner  Setup    Hold
   ======  ======  =======  ======
   func    SS      103.0    34.4
   func    TT      237.2    20.8
   func    FF      297.5    4.1
   shift   SS      186.2    34.4
   shift   FF      547.9    4.1
   ======  ======  =======  ======

Table 2 gives the other figures, with route_03 for comparison.

.. table:: Table 2. Sign-off figures

   ===============================  ==============  ==============
   Figure                           route_03        final_01
   ===============================  ==============  ==============
   Static IR drop, VDD              3.78 %          1.49 %
   Static IR drop, VSS              3.80 %          1.37 %
   Setup slack, func SS             129.9 ps        103.0 ps
   Hold slack, func FF              1.9 ps          4.1 ps
   Port skew, clk_core at SS        12.8 ps         10.7 ps
   Clock-pin slew at TT             27.5 ps         26.3 ps
   Router violations                0               0
   DRC markers beyond stock rules   0               0
   Power, workload at TT            113.1 mW        112.8 mW
   Lines and branches covered       71.5 %, 63.4 %  100 %, 100 %
   Mutants caught (all, control)    26/30, 17/20    27/30, 18/20
   Gate-level runs passed           17 of 24        24 of 24
   Cell area                        11,399 um2      11,309 um2
   ===============================  ==============  ==============

The own checks passed on the routed database: floorplan and layers, eight
scan chains (17,888 flip-flops, 256 bits through each), the four-state reset
on RTL and netlist, SLVT 0.0 % of 76,147 cells, and the pass-through with
384.3 ps (in) and 328.4 ps (out) to spare at SS and 9.8 ps and 57.0 ps of
hold at FF. eco_margin on the placed database gave 26.9 ps of setup loss
with the kit update's capacitance, within the 50 ps kept, and 21,053 um2 of
free rows against the 5,000 um2 kept. The frozen netlist holds 30,558 cells
that the kit update bans (check_banned, which fails on this design by
intent).

.. figure:: pictures/final_01_routed.png

   Routed layout of the frozen design.

3. Not checked
==============

Global routing left 69 routing cells over capacity by one track beside the
PM column's pins, which detailed routing cleared. The DRC deck ran on 115 of
575 windows, as the command samples them, and ASAP7 has no antenna rules.
Timing on paths through the SRAM macros rests on typical-only views and is
an estimate, as are the macros' power and the IR drop that follows from it.
Hold at FF keeps 4.1 ps, on a path into CM3's write data.
