.. ---------------------------------------------------------------------------
.. spares_02_signoff.rst : sign-off of the spare-cell database
.. ---------------------------------------------------------------------------

===========================================
Run spares_02: spare-cell database sign-off
===========================================

1. Run
======

The spare database was built at 8 threads from release 1.3's routed
database (DEF 64984b08) by ``make spares spares_equivalence`` (commit
9f8e6c9 builds the same files) and signed off once, with every check and
--record, alone on the machine::

   make signoff_spares SIGNOFF_FLAGS="--record -j 8" FLOW_THREADS=8

which runs ``signoff run signoff/dtmb_fec_spares.toml`` (version 1.6d) and
then the level's own checks. The sign-off took 59.3 minutes (21:01 to 22:00
UTC). Table 1 gives the time of each check from its report.json, with eight
checks at a time.

.. table:: Table 1. Checks of the sign-off and their times

   ===========  ======  ===========  ======  ===========  ======
   Check        s       Check        s       Check        s
   ===========  ======  ===========  ======  ===========  ======
   lock         0.6     frozen       615.3   corners      789.2
   design       313.3   placement    252.6   parasitics   776.5
   bench        255.1   macros       1343.2  slack        786.2
   coverage     623.4   grid         578.2   clocks       3548.8
   mutants      3562.9  routing      2719.4  electrical   777.4
   gatesim      2310.5  antenna      143.4   sdc          3550.6
   size         77.3    power        1296.5  constrained  3548.6
   equiv        390.5   ir           2286.4  exceptions   3547.5
   rtl          793.8   drc          3455.3  faults       298.7
   structure    112.4   lvs          886.0   goals        0.0
   crossings    337.8
   ===========  ======  ===========  ======  ===========  ======

The timing-derived checks (clocks, sdc, constrained, exceptions) end with
the slowest of the timing sessions, so their times overlap.

2. Verdict
==========

::

   SIGNOFF PASS dtmb_fec_spares: 30 passed; not applicable: antenna, rebuilt, levels, record

In this run two of the project's own checks failed, because both held every
scan flip-flop to a chain and to scan_en::

   scan: spare_006_dff_0/SE is not driven from scan_en            (check_floorplan, 181 faults)
   180 scan flip-flops are in no chain, for example spare_000_dff_0   (check_scan)

The spare flip-flops stand outside the chains by design, with clock, scan
enable, scan input and data on their group's tie_lo net. Both scripts now
count a flip-flop named spare_<group>_dff_<index> that is so tied apart and
fail on a spare that is on a chain or not tied (commit 9f8e6c9). Each was
seen to fail on a copy of the database with spare_003_dff_0/SE moved to its
group's tie_hi net (check_floorplan 2 faults, scan_chains 2 faults). Run
again on the same database (make LEVEL=spares CHECK_ON=routed), every own
check passed::

   spares   180 spare flip-flops, tied and on no chain
   check_floorplan: PASS
   scan_chains: PASS, 17924 scan flip-flops in 8 chains
   check_scan: PASS, 8 chains, 256 bits through each
   check_reset: PASS                                    (RTL and netlist)
   check_slvt: PASS, SLVT 0.0% of 86954 cells, limit 32%
   check_passthrough: PASS, 650 ps budget met both ways at SS and FF
   check_banned: PASS, no banned cell placed or defined among 86954 standard cells and 235 structures
   check_spares: PASS

The netlist with the spares was proved equal to the patched RTL (make
spares_equivalence, EQUIVALENT, exit 0).

3. The change
=============

The [frozen] table of signoff/dtmb_fec_spares.toml starts from release
1.3's DEF and keeps ports, pins, pin order, outline, netlist, placement and
clock tree, with spare_* as its only exception. Every item passed with 0
changes outside it::

   figures: cells_added=1440 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=180
   note: netlist: frozen.except allows 1440 changes
   note: clock_tree: frozen.except allows 180 changes

The 180 rerouted nets are the tie nets of the 90 groups, and the 180
changes that the clock-tree item allows are the spare flip-flops, whose
clock pins are on tie_lo. The frozen check does not count fill cells, so
the fillers that the groups replaced are not listed: a listed name that
matches no change fails the check (run spares_01, try 4).

Table 2 gives the groups by region, from build/spares/grid.txt.

.. table:: Table 2. Spare groups by region

   ===================  ======  =====  ============  ===========
   Region               Pitch   Vt     Groups        Area (um2)
   ===================  ======  =====  ============  ===========
   control units        12 um   LVT    39            87.6
   other, LVT around    24 um   LVT    3             6.7
   other, RVT around    24 um   RVT    48            107.8
   all                                 90 (1,440     202.1 (1.61 %
                                       cells)        of the cells)
   ===================  ======  =====  ============  ===========

4. Timing
=========

Table 3 gives the worst slack of each mode and corner beside run eco2_02.

.. table:: Table 3. Worst slack (ps)

   ==============  =========  ==========
   Check           eco2_02    spares_02
   ==============  =========  ==========
   setup func SS   +39.8      +39.5
   setup func TT   +180.7     +181.0
   setup func FF   +255.1     +255.3
   setup shift SS  +113.1     +113.1
   setup shift FF  +508.6     +508.5
   hold func SS    +48.5      +48.5
   hold func TT    +30.8      +30.8
   hold func FF    +16.0      +16.0
   hold shift SS   +48.5      +48.5
   hold shift FF   +16.0      +16.0
   ==============  =========  ==========

The worst paths are those of release 1.3: setup at SS from ts_tready to
u_output.skid_valid, and hold at FF from u_reg_file.failed_count[0][1] to
the scan input of u_reg_file.iteration_last[1][1].

Table 4 gives the worst slack by path class from scripts/path_classes.tcl
on the sign-off parasitics of both databases, setup at SS and hold at FF,
with release 1.0's functional constraints. release 1.3's parasitics come
from a sign-off timing run of its database on this machine (run spares_01),
whose classes equal those of run eco2_02.

.. table:: Table 4. Slack by path class (ps)

   ======================  =======  =========  ======  =======  =========  ======
   Class                   Setup SS                    Hold FF
   ----------------------  --------------------------  --------------------------
   \                       eco2_02  spares_02  change  eco2_02  spares_02  change
   ======================  =======  =========  ======  =======  =========  ======
   layer scheduler         +55.5    +55.4      -0.1    +24.3    +24.3      0.0
   BCH log                 +50.6    +50.5      -0.1    +27.3    +27.2      -0.1
   output stage            +39.8    +39.5      -0.3    +29.0    +29.2      +0.2
   from ts_tready          +39.8    +39.5      -0.3    +29.0    +29.2      +0.2
   to stream outputs       +219.9   +220.2     +0.3    +63.4    +63.2      -0.2
   from LLR inputs         +119.0   +118.9     -0.1    +23.9    +24.2      +0.3
   to llr_ready            +183.8   +183.9     +0.1    +147.1   +147.0     -0.1
   rotator and lane array  +81.5    +81.5      0.0     +22.5    +22.5      0.0
   from macro outputs      +136.8   +136.8     0.0     +167.3   +167.3     0.0
   to macro inputs         +159.3   +159.3     0.0     +22.6    +22.6      0.0
   register file           +84.2    +84.2      0.0     +36.0    +36.0      0.0
   from done_iterations    +153.3   +153.2     -0.1    +39.3    +39.3      0.0
   all clk_core            +39.8    +39.5      -0.3    +16.0    +16.0      0.0
   ======================  =======  =========  ======  =======  =========  ======

Every class stays within 0.3 ps of run eco2_02, inside the 0.5 ps that the
specification allows, and hold at FF keeps +16.0 ps (15.953 ps in
report.json, as in eco2_02's). The largest moves lie at the
output stage and the stream outputs, on the east edge, where seven groups
stand among the output stage's cells and their tie wires couple to the
stage's nets. No group or tie wire was moved after this run.

The pass-through budgets (check_passthrough) give +359.3 ps in and +322.9 ps
out for setup at SS, and +18.6 ps in and +57.1 ps out for hold at FF
(eco2_02: +359.4, +322.8, +18.6, +57.2).

5. Power, IR drop and layout
============================

Power at the workload at TT is 114.5 mW, as in run eco2_02: sequential
27.2, combinational 9.0, clock network 10.5 and SRAM macros 67.8 mW, the
last an estimate from the typical-only views, and leakage 1.3 mW within the
total. The 1,440 spares leak 0.96 uW at TT (scripts/spare_leakage.tcl on the
spare DEF). Their inputs are tied, so they do not switch. The static IR drop
is 1.52 % on VDD (10.7 mV) and 1.45 % on VSS (10.1 mV), as in run eco2_02,
with the 3 % limit per rail.

The router's own rule check found 0 violations on the whole layout after
the splice, and sign-off's routing check 0 rule violations, 0 shorts and 0
opens. The DRC deck ran 258 rules on 115 of the die's 575 windows with 0
markers beyond the 13 rules that stock blocks break too. LVS traced 89,154
nets with 0 shorts and 0 opens. No banned cell is in the netlist or the GDS
(235 structures).

.. image:: pictures/spares_02_cells.png
   :width: 600

The picture shows the placed cells with the spares in red and the spare
flip-flops in blue. The routed layout is runs/pictures/spares_02_routed.png.

6. Hand-off views
=================

``make LEVEL=spares handoff`` built the views into build/spares/handoff. The
abstract LEF and the pin order are byte for byte those of release 1.3's
views (``make LEVEL=eco2 handoff`` on the same machine). The Liberty views
differ from release 1.3's in the last digit of some index values, and
handoff_arcs compared each with the layout: 24 arcs within 3 ps at each
corner, largest differences 1.75, 1.74 and 1.62 ps at SS, TT and FF, as in
run handoff_04.

7. CI
=====

CI's command (.ci/run) on a clean clone of commit 4fa3af8, with an empty
build folder and an empty HOME, at 8 threads and alone on the machine,
passed its 25 steps in 14 minutes 30 seconds (22:45:08 to 22:59:38 UTC).
The new step, the early run of the spare-cell level on release 1.3's
synthesized netlist, took 218 s after the iteration-monitor ECO's early run::

   PASS  eco2_early      261 s
   PASS  spares_early    218 s
   25 passed, 0 failed

A second run, on a clean clone of commit 0561931 (documents and comments
changed since 4fa3af8), passed the same 25 steps in 18 minutes 9 seconds
(23:05:19 to 23:23:28 UTC), also alone; its steps each took 10 to 40 %
longer, with the bench run at 978 s against 809 s, and the cause was not
found. The spare level's early run took 161 s.

8. Not checked here
===================

The release bars (--release) were not applied to this run, and the six
levels were not rebuilt and signed off together: that is the release run of
release 1.4, which was not run. The bench ran on the RTL, the synthesized
netlist and the routed netlist in sign-off (gatesim); a spare drives
nothing, so no test reaches one. No metal-only fix was made with the
spares, so no fix's timing was measured.
