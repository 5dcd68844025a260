.. ---------------------------------------------------------------------------
.. eco_01_first_pass.rst : first kit-update ECO and its sign-off
.. ---------------------------------------------------------------------------

===========================================
Run eco_01: kit-update ECO, first sign-off
===========================================

1. Run
======

The ECO started from the frozen routed database of run final_01 in
build/flow (commit 9dd690f's layout, RTL 14b595f). The kit views came from
eco/kit_update.py, the map from eco/cell_map.tsv, and the stages eco_map,
eco_route and eco_finish of commit 9b85fcb ran at 8 threads (with the make
targets, which landed in commit 041d733), with the repair at global route
aiming for 10 ps of setup and 15 ps of hold::

   make eco eco_equivalence FLOW_THREADS=8
   signoff run signoff/dtmb_fec_eco.toml --out build/signoff/eco_01 -j 8

The ECO stages took about 3 minutes and the sign-off command 63 minutes.
The estimates at global route were foretold from the updated extraction
rules. There was no repair after detailed routing yet.

2. Kit update
=============

kit_update.py printed the following. The rule values are the coupling plus
fringe capacitance per um at minimum spacing over the substrate::

   R    32 cells (30 xp33, 2 XOR2/XNOR2), alike in the LEF and the SS, TT, FF Liberty
   L    32 cells (30 xp33, 2 XOR2/XNOR2), alike in the LEF and the SS, TT, FF Liberty
   SL   32 cells (30 xp33, 2 XOR2/XNOR2), alike in the LEF and the SS, TT, FF Liberty
   layer   factor  layer RC before   after    rules before   after
   M2      1.10          0.184542  0.202996   0.000105045  0.00011555
   M5      1.10          0.171593  0.188752   0.000124767  0.000137244
   M7      1.05          0.14703   0.154382   0.000153349  0.000161016

The frozen netlist held 30,558 banned instances of 58 masters (30
functions, 29,154 RVT and 1,404 LVT). OAI22xp33 (12,673), INVxp33 (5,341),
NOR2xp33 (2,035), NAND2xp33 (1,647), OAI32xp33 (1,574) and AOI22xp33
(1,546) made up 81 % of them. The 3,033 cells of the three- and four-level
functions with no allowed size were decomposed; the rest were resized.

3. Result
=========

The ECO netlist was proved equal to the frozen netlist (strict mode,
registers paired, 4.9 s), and check_banned found no banned cell in the ECO
netlist or GDS. Sign-off passed every check but record, which had no row
for the ECO yet::

   PASS  frozen       5 of 5 items passed, 752 s
   PASS  slack        35 of 35 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 3576 s
   PASS  drc          3 of 3 items passed, 3605 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dtmb_fec_eco: run once with --record, and commit it
   SIGNOFF FAIL dtmb_fec_eco (not signed off): 29 passed; failed: record

Table 1 compares the run with the frozen design's run final_02.

.. table:: Table 1. Frozen design and first ECO

   ===============================  ==============  ==============
   Figure                           final_02        eco_01
   ===============================  ==============  ==============
   Setup, func SS (ps)              +103.0          +62.3
   Setup, func TT / FF (ps)         +237.2 / 297.5  +219.6 / 283.9
   Hold, func SS / TT / FF (ps)     +34.4 / 20.8    +39.3 / 24.2
                                    / 4.1           / 13.5
   Setup, shift SS / FF (ps)        +186.2 / 547.9  +135.9 / 501.5
   Standard cells placed            76,147          82,329
   Cell area (um2)                  11,308.6        12,164.8
   Utilization                      50.9 %          52.5 %
   IR drop VDD / VSS                1.49 / 1.37 %   1.53 / 1.45 %
   Power at TT (mW)                 112.8           114.5
   Router violations, DRC markers   0, 0            0, 0
   ===============================  ==============  ==============

The frozen check kept ports, pins, pin order, outline and clock tree with
0 changes, and counted 9,215 cells added, 3,033 removed, 28,725 resized,
3,632 moved and 35,934 nets rerouted.

4. Paths
========

The three worst setup paths at SS all run in the layer scheduler, from
generator_entry[0], [3] and [4] to head[15], head[27] and head[17], at
+62.3, +65.9 and +67.3 ps. Their largest stages are a NOR5xp2 (96.3 ps), a
NOR2x1 at fanout 7 (93.6 ps) and an INVxp67 at fanout 7 (142.2 ps on the
third), and the capture clock arrives about 49 ps before the launch clock.
The last two cells of the first path are the OR3x1 and NAND3x1 of a
decomposed OAI331xp33.

The worst hold path at FF (+13.5 ps) runs from
u_decoder.u_lanes.g_bypass.bypass_5[137] to bypass_7[193]; the next two end
on a check-memory write-data pin (+13.7 ps) and on a lane's sign register
(+13.8 ps).

5. Cause and fix
================

The update cost setup where expected: the frozen wires extracted with the
updated rules lost 23.7 ps at SS in the flow's own timing (88.6 to 64.9 ps),
and mapping cost another 107 ps before repair at global route (+69.0 ps to
-38.0 ps, 34 endpoints), which repair recovered to +89.1 ps. After detailed
routing the flow's extraction read +38.5 ps, so the global-route estimate
was 50 ps optimistic on the scheduler's paths.

Hold came through with 13.5 ps, but only because the repair at global route
happened to leave the paths into the macros' write data with room. The same
repair had left the frozen design 4.1 ps, because estimates on global routes
miss the wires into the macros' pins by up to 29 ps of hold. The next run
adds a stage after detailed routing that extracts the wires and repairs
setup to 30 ps and hold to 16 ps (10 ps plus the largest difference seen
between the flow's extraction and sign-off's, 5.8 ps), then routes the
changed nets again, and raises the setup margin at global route to 30 ps.

6. Not checked
==============

The DRC deck ran on the command's sample of 115 of 575 windows, ASAP7 has
no antenna rules, and timing, power and IR drop through the SRAM macros rest
on typical-only views and are estimates. The pass-through margins of this
database were met (check_passthrough PASS) but their figures were not kept.
