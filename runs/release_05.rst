.. ---------------------------------------------------------------------------
.. release_05.rst : release run of release 1.4 from a clean checkout
.. ---------------------------------------------------------------------------

=============================================================
Run release_05: release 1.4, six levels from a clean checkout
=============================================================

1. Run
======

Commit 73aa269 was cloned into a new folder beside the locked set, so that
the lock check of every level had the set to compare with. Its build folder
was an empty cache folder, and the release target ran with an empty HOME::

   make release FLOW_THREADS=8

The target built the updated kit's views, rebuilt every level from
synthesis, built the iteration-monitor ECO on the rebuilt kit-update ECO
database and the spare database on the rebuilt iteration-monitor ECO
database, proved each ECO netlist equal to its reference, signed each level
off with the release bars (``signoff run --release -j 5``, version 1.6d of
the command), two at a time, ran each level's own checks after its sign-off
and built the hand-off views of the five handed-over levels beside the
sign-offs. It started at 23:58:30 UTC and ended at 06:41:42 UTC with exit
0, 403.2 minutes in all.

A first try from commit b26d7c2 stopped one second in: the grade's and the
derivative's flows both stamped the kit views' input file at once through
one temporary name, and one removed the file that the other was about to
rename (``mv: cannot stat 'build/kit_update/kit.inputs.new'``). The grade and
derivative rules had named the kit views before their list was defined, so
make saw them without prerequisites and both flows' own makes built the
views. Commit 73aa269 gives each stamp a temporary file of its own, defines
the list first and builds the kit views before the parallel step. It changes
no stage's input, so no layout changed (section 2).

.. table:: Table 1. Phases of the release run

   ======================================================  ===============  ==========
   Phase                                                   Ends (UTC)       Minutes
   ======================================================  ===============  ==========
   Kit views of the updated kit                            23:58:36         0.1
   Synthesis to GDS of the frozen flow, the grade and the  00:09:44         11.1
   derivative, the kit-update ECO and its equivalence
   proof (make -j 4)
   Iteration-monitor ECO (synthesis of the patched RTL to  00:14:47         5.1
   GDS) and its equivalence proof
   Spare stage (grid, placement, tie routes, splice,       00:20:57         6.2
   finishing) and its equivalence proof
   Hand-off views of the five handed-over levels, beside   00:49:07         28.2
   the sign-offs
   Sign-off of the frozen design (00:21:08 to 02:20:19,    02:32:18         131.2
   119.2 minutes), then its own checks
   Sign-off of the grade (00:21:14 to 02:24:46, 123.5      02:32:56         131.7
   minutes), then its own checks
   Sign-off of the derivative (02:32:18 to 04:12:07, 99.8  04:23:50         111.5
   minutes), then its own checks
   Sign-off of the kit-update ECO (02:32:56 to 04:20:37,   04:29:38         116.7
   107.7 minutes), then its own checks
   Sign-off of the iteration-monitor ECO (04:23:50 to      06:41:42         137.9
   06:27:28, 123.6 minutes) and of the spare database
   (04:29:38 to 06:34:14, 124.6 minutes), each with its
   own checks after it
   ======================================================  ===============  ==========

Two sign-offs at five checks each kept a load of about 10 on the 15 cores,
and 16 to 18 while CI ran beside them (02:06 to 02:27, section 6). Memory
in use, read about every half hour, stayed between 23 and 35 GB of 47 GB
while two sign-offs ran. Each sign-off took 100 to 130 minutes, against 79
to 85 in run release_04 with the same pairing; the machine ran slower in
this session (CI's bench step took 1,096 s beside the sign-offs, and 809
and 978 s alone in run spares_02), and the cause was not found. The run
ended 6.8 hours into the session, not well inside it.

2. Byte-for-byte rebuild
========================

Table 2 gives the first 16 digits of the SHA-256 sums of the rebuilt
layouts. The five released levels equal those of run release_04, and the
spare database's DEF, netlist and GDS equal those that run spares_02 signed
off (and that run rebuild_04 rebuilt), GDS write dates included.

.. table:: Table 2. Sums of the rebuilt layouts

   ======================  ================  =================================
   File                    release_05        Equal to
   ======================  ================  =================================
   frozen dtmb_fec.def     f7688bf6a04cf2f9  release_04
   frozen dtmb_fec.v       a29d0ac1b88b1448  release_04
   frozen dtmb_fec.gds     fb55e278c79c481b  release_04
   ECO dtmb_fec.def        41a1b2f30186730d  release_04
   ECO dtmb_fec.v          f91aa4cc4182e086  release_04
   ECO dtmb_fec.gds        5433c608d7202e51  release_04
   grade dtmb_fec.def      5525c2211659950a  release_04
   grade dtmb_fec.v        1f81a092597a4007  release_04
   grade dtmb_fec.gds      59c5de4403ba7d81  release_04
   compact dtmb_fec.def    3d6dad6aaec25cc0  release_04
   compact dtmb_fec.v      9b575ee95da05c20  release_04
   compact dtmb_fec.gds    83aaf41b00e14c0b  release_04
   eco2 dtmb_fec.def       64984b08f50a42c8  release_04
   eco2 dtmb_fec.v         27563011a65ff810  release_04
   eco2 dtmb_fec.gds       ea84069d8a290340  release_04
   spares dtmb_fec.def     df7b41243c5da4dd  spares_02, rebuild_04
   spares dtmb_fec.v       4b8deeb7d1d12c50  spares_02, rebuild_04
   spares dtmb_fec.gds     53d6e697efb53be6  spares_02, rebuild_04
   ======================  ================  =================================

.. image:: pictures/release_05_spares_routed.png
   :width: 600

The picture is the spare database's routed layout as the release run drew
it (build/spares/final, scaled to 800 pixels); runs/pictures/spares_02_cells.png
marks the spare groups on the same layout.

3. Verdicts
===========

All six levels are signed off with the release bars, and the lock check ran
inside the release run at every level::

   SIGNOFF PASS dtmb_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dtmb_fec_spares: 31 passed; not applicable: antenna, rebuilt, levels

The lock check passed at every level: 0 of 34 locked files missing or
changed and 0 pending rows off the locked list, and at every level but the
kit-update ECO, which has no limits file of its own name, 0 locked limits
files of the level's name left out. The record check passed 16 of 16 items
at each level. Table 3 gives the sign-off figures of the six levels from
this run.

.. table:: Table 3. Sign-off figures of the release run

   ===============================  ==============  ==============  ==============  ==============  ==============  ==============
   Figure                           Frozen          ECO             Grade           Compact         Iteration ECO   Spares
   ===============================  ==============  ==============  ==============  ==============  ==============  ==============
   clk_core period (ps)             909             909             800             909             909             909
   Die area (um2)                   53,438          53,438          53,438          42,962          53,438          53,438
   Setup / hold, func SS (ps)       +103.0 / +34.4  +39.7 / +47.6   +44.9 / +47.0   +94.5 / +45.1   +39.8 / +48.5   +39.5 / +48.5
   Setup / hold, func TT (ps)       +237.2 / +20.8  +182.2 / +30.1  +138.5 / +28.5  +217.6 / +29.7  +180.7 / +30.8  +181.0 / +30.8
   Setup / hold, func FF (ps)       +297.5 / +4.1   +255.4 / +18.6  +184.2 / +17.3  +276.9 / +18.6  +255.1 / +16.0  +255.3 / +16.0
   Setup / hold, shift SS (ps)      +186.2 / +34.4  +116.8 / +47.6  +165.7 / +47.0  +214.7 / +45.1  +113.1 / +48.5  +113.1 / +48.5
   Setup / hold, shift FF (ps)      +547.9 / +4.1   +512.3 / +18.6  +447.8 / +17.3  +496.9 / +18.6  +508.6 / +16.0  +508.5 / +16.0
   DRC markers beyond stock rules   0               0               0               0               0               0
   Router violations                0               0               0               0               0               0
   IR drop VDD / VSS                1.49 / 1.37 %   1.52 / 1.45 %   1.39 / 1.51 %   1.22 / 1.34 %   1.52 / 1.45 %   1.52 / 1.45 %
   Power at the workload, TT        112.8 mW        114.6 mW        129.3 mW        114.2 mW        114.5 mW        114.5 mW
   Standard cells, routed           76,147          85,283          79,082          78,390          85,514          86,954
   Cell area (um2)                  11,308.6        12,308.8        11,571.4        11,538.6        12,334.2        12,536.2
   Registers                        17,894          17,894          17,894          17,894          17,930          17,930
   Cycles per codeword              33,942          33,942          33,941          33,942          33,942          33,942
   Lines, branches covered          100 %, 100 %    100 %, 100 %    100 %, 100 %    100 %, 100 %    100 %, 100 %    100 %, 100 %
   Mutants caught (all, control)    27/30, 18/20    27/30, 18/20    27/30, 18/20    27/30, 18/20    27/30, 18/20    27/30, 18/20
   Planted faults caught            -               -               -               -               2 of 2          2 of 2
   ===============================  ==============  ==============  ==============  ==============  ==============  ==============

The spare database's largest drops are 10.7 mV (1.52 %) on VDD, at
clkbuf_5_2_0_clk_core, and 10.1 mV (1.45 %) on VSS, at a register of the
posterior memory's write data, against a limit of 3 % of 0.7 V. Its fault
check, with the two planted faults of the iteration-monitor ECO, passed 2
of 2.

Table 3a gives the time of each check of the spare database's sign-off from
its report.json in this run (five checks at a time, beside the
iteration-monitor ECO's sign-off). The timing-derived checks (clocks, sdc,
constrained, exceptions) end with the slowest of the timing sessions, so
their times overlap. antenna, rebuilt and levels did not apply, and
antenna spent the time shown deciding so.

.. table:: Table 3a. Checks of the spare database's sign-off and their times

   ===========  ======  ===========  ======  ===========  ======
   Check        s       Check        s       Check        s
   ===========  ======  ===========  ======  ===========  ======
   lock         0.8     placement    816.9   clocks       4811.7
   design       256.2   macros       2189.6  electrical   1224.0
   bench        499.9   grid         983.6   sdc          4814.0
   coverage     893.9   routing      4759.5  constrained  4811.5
   mutants      7063.0  antenna      195.4   exceptions   4809.5
   gatesim      5912.7  power        4134.5  rebuilt      0.0
   size         119.3   ir           5505.0  levels       0.0
   equiv        798.7   drc          6918.1  goals        0.0
   rtl          3472.8  lvs          1184.5  faults       407.0
   structure    181.4   corners      1230.4  record       0.0
   crossings    623.9   parasitics   1223.8
   frozen       865.3   slack        1229.2
   ===========  ======  ===========  ======  ===========  ======

Its frozen check, against release 1.3's DEF, passed 8 of 8 items (ports,
pins, pin order, outline, netlist, placement and clock tree with 0 changes
outside the except list, and 0 except names matching no change) with the
stage's size: 1,440 cells added, 0 removed, 0 resized, 0 moved and 180 nets rerouted. The 180 rerouted nets are the tie nets of the 90
groups. The iteration-monitor ECO's frozen check, against release 1.0's ECO
database, passed 7 of 7 items with 593 cells added, 362 removed, 0 resized,
0 moved and 1,444 nets rerouted, as in run release_04.

4. The spare database
=====================

The spare stage of this run wrote the grid and group list of run spares_02
(build/spares/grid.txt, byte for byte that of the spares_02 build): 90
groups, 39 in the control units at a 12 um pitch in LVT and 51 elsewhere at
24 um (48 RVT, 3 LVT), with 1,440 cells, 180 of them flip-flops, and 202.1
um2 of cell area, 1.61 % of the database's cell area; 48 grid points fell in
skipped areas and none was moved out of the overflow area (spares_grid:
"90 groups, 48 points skipped, 0 moved out of the overflow area").

scripts/path_classes.tcl ran on the release run's own spare DEF and hand-off
SPEF at SS and FF, with release 1.0's functional constraints and the
updated kit's layer RC, while the second pair of sign-offs began::

   CHECK_CORNER=SS CHECK_KIT=build/kit_update CHECK_SDC=constraints/dtmb_fec_func.sdc \
     CHECK_DESIGN=build/spares/final/dtmb_fec.def CHECK_SPEF=build/spares/handoff/dtmb_fec_SS.spef \
     openroad -exit -no_init -threads 2 scripts/path_classes.tcl

.. table:: Table 4. Slack by path class against run eco2_02 (ps)

   ======================  =======  ==========  ======  =======  ==========  ======
   Class                   Setup SS                     Hold FF
   ----------------------  ---------------------------  ---------------------------
   \                       eco2_02  release_05  change  eco2_02  release_05  change
   ======================  =======  ==========  ======  =======  ==========  ======
   layer scheduler         +55.5    +55.4       -0.1    +24.3    +24.3       0.0
   BCH log                 +50.6    +50.5       -0.1    +27.3    +27.2       -0.1
   output stage            +39.8    +39.5       -0.3    +29.0    +29.2       +0.2
   from ts_tready          +39.8    +39.5       -0.3    +29.0    +29.2       +0.2
   to stream outputs       +219.9   +220.2      +0.3    +63.4    +63.2       -0.2
   from LLR inputs         +119.0   +118.9      -0.1    +23.9    +24.2       +0.3
   to llr_ready            +183.8   +183.9      +0.1    +147.1   +147.0      -0.1
   rotator and lane array  +81.5    +81.5       0.0     +22.5    +22.5       0.0
   from macro outputs      +136.8   +136.8      0.0     +167.3   +167.3      0.0
   to macro inputs         +159.3   +159.3      0.0     +22.6    +22.6       0.0
   register file           +84.2    +84.2       0.0     +36.0    +36.0       0.0
   from done_iterations    +153.3   +153.2      -0.1    +39.3    +39.3       0.0
   all clk_core            +39.8    +39.5       -0.3    +16.0    +16.0       0.0
   ======================  =======  ==========  ======  =======  ==========  ======

The release_05 columns equal run spares_02's, and every class stays within
0.3 ps of run eco2_02, inside the 0.5 ps of the specification (section
19.7). The worst setup path at SS is ts_tready to u_output.skid_valid
(+39.5 ps), and the worst hold path at FF is u_reg_file.failed_count[0][1]
to the scan input of u_reg_file.iteration_last[1][1] (+16.0 ps), both as
in release 1.3.

5. Own checks
=============

Every own check passed on every level. Table 5 gives each check's summary
line from the release run's log; the chain lengths are those of release 1.3
(check_floorplan's listing).

.. table:: Table 5. Own checks of the release run

   ==================  ===============================================================
   Level               Own checks
   ==================  ===============================================================
   frozen design       check_floorplan PASS (48.0 % at the start, aspect 1.081);
                       scan_chains PASS, 17,888 flip-flops in 8 chains; check_scan
                       PASS, 8 chains, 256 bits through each; check_reset PASS on RTL
                       and netlist; check_slvt PASS, 0.0 % of 76,147 cells;
                       check_passthrough PASS (in +384.3 / out +328.4 ps setup at
                       SS, in +9.8 / out +57.0 ps hold at FF); eco_margin PASS,
                       setup loss 26.9 ps within 50 ps; check_banned not run
                       (the frozen design holds banned cells by intent)
   kit-update ECO      check_floorplan PASS (48.0 %, 1.081); scan_chains PASS,
                       17,888 in 8 chains; check_scan PASS; check_reset PASS on RTL
                       and netlist; check_slvt PASS, 0.0 % of 85,283 cells;
                       check_passthrough PASS (+359.4 / +322.8 ps, +18.6 / +57.2
                       ps); check_banned PASS, 0 in the netlist, 0 in the GDS (232
                       structures)
   grade               check_floorplan PASS (48.2 %, 1.081); scan_chains PASS; check_scan
                       PASS; check_reset PASS; check_slvt PASS, 3.5 % of 79,082
                       cells; check_passthrough PASS (+359.6 / +260.7 ps, +21.9 /
                       +57.8 ps); check_banned PASS, 0 and 0 (303 structures)
   compact derivative  check_floorplan PASS (60.2 %, aspect 1.156); scan_chains PASS;
                       check_scan PASS; check_reset PASS; check_slvt PASS, 3.8 % of
                       78,390 cells; check_passthrough PASS (+359.7 / +340.3 ps,
                       +22.9 / +54.2 ps); check_banned PASS, 0 and 0 (297
                       structures)
   iteration-monitor   check_floorplan PASS (48.2 %, 1.081; chain 5 of 2,913
   ECO                 flip-flops); scan_chains PASS, 17,924 in 8 chains; check_scan
                       PASS; check_reset PASS on the patched RTL and netlist;
                       check_slvt PASS, 0.0 % of 85,514 cells; check_passthrough PASS
                       (+359.4 / +322.8 ps, +18.6 / +57.2 ps); check_banned PASS, 0
                       and 0 (233 structures)
   spare database      check_floorplan PASS (48.2 %, 1.081; 180 spare flip-flops,
                       tied and on no chain); scan_chains PASS, 17,924 in 8 chains;
                       check_scan PASS; check_reset PASS on the patched RTL and
                       netlist; check_slvt PASS, 0.0 % of 86,954 cells;
                       check_passthrough PASS (+359.3 / +322.9 ps, +18.6 / +57.1 ps); check_banned PASS, 0 and 0
                       (235 structures); check_spares PASS (90 points served, 48
                       skipped; 90 groups, 1,440 cells, 180 flip-flops; 202.1 um2,
                       1.61 %; nearest spare NAND2x1 to a control cell at most 16.5
                       um)
   ==================  ===============================================================

The kit-update ECO's netlist was proved equal to the frozen one (EQUIVALENT,
mode strict), and the iteration-monitor ECO's netlist and the spare
database's netlist each to the patched RTL (EQUIVALENT, exit 0).

6. Hand-off and CI
==================

The hand-off views were built beside the first pair of sign-offs (00:20:58
to 00:49:07) into build/eco/handoff, build/1g25/handoff,
build/compact/handoff, build/eco2/handoff and build/spares/handoff, each
with one timing-model session a corner. Table 6 lists the spare database's.

.. table:: Table 6. Hand-off views of the spare database (bytes)

   =====================  ============
   File                   Bytes
   =====================  ============
   dtmb_fec.gds           167,544,704
   dtmb_fec.v             18,109,629
   dtmb_fec.lef           323,980
   dtmb_fec_func.sdc      5,872,136
   dtmb_fec_shift.sdc     5,873,526
   dtmb_fec_model.sdc     5,732,179
   dtmb_fec_SS.spef       163,653,350
   dtmb_fec_TT.spef       163,653,350
   dtmb_fec_FF.spef       163,653,350
   dtmb_fec_SS.lib        3,980,682
   dtmb_fec_TT.lib        4,024,064
   dtmb_fec_FF.lib        4,022,246
   pin_order.cfg          1,283
   =====================  ============

The spare database's and the iteration-monitor ECO's views are byte for
byte those that runs spares_02 and release_04 built, but for the date line
of each SPEF file, so the comparison of their Liberty arcs with the layout
in run spares_02 (within 1.75, 1.74 and 1.62 ps at SS, TT and FF) holds for
them; handoff_arcs was not run again in this run. The spare database's
abstract LEF and pin order are byte for byte release 1.3's.

CI (.ci/run) on a clean clone of 73aa269 with an empty build folder and an
empty HOME, at the default 8 threads, ran beside this run's first pair of
sign-offs, from 02:06:24 to 02:27:21 UTC: 25 passed, 0 failed in 20 minutes
57 seconds. That is over the 20 minutes that CI is held to; the machine's
load was 16 to 18 on 15 cores while it ran, and the bench step took 1,096 s
against 809 s in CI run alone on commit 4fa3af8 (run spares_02), which
passed in 14 minutes 30 seconds. After the release run, CI on a clean
clone of ea114bd (this record's first complete version), alone on the
machine, passed the same 25 steps in 21 minutes 37 seconds (06:42:19 to
07:03:56 UTC; bench 1,065 s, compact_early 744 s, grade_early 778 s), also
over the 20 minutes. CI within 20 minutes is therefore an open miss on
this machine as it ran that day; it was met alone in run spares_02 (14
minutes 30 seconds), and no step was shortened.

7. Not checked
==============

CI took over its 20 minutes in both runs of this session (section 6).

handoff_arcs was not run again (section 6). The grade's SS Liberty view
still misses handoff_arcs' 3 ps tolerance by 0.01 ps (runs handoff_02 and
release_02). Timing, power and IR drop through the SRAM macros rest on
their typical-only views and are estimates at every level. The DRC deck ran
on the sign-off command's sample of windows, and ASAP7 has no antenna
rules. Hold at FF of the iteration-monitor ECO and the spare database is
+16.0 ps, the flow's whole hold margin with nothing to spare. No metal-only
fix was made with the spares, so no fix's timing was measured.
