.. ---------------------------------------------------------------------------
.. release_04.rst : release run of release 1.3 from a clean checkout
.. ---------------------------------------------------------------------------

==============================================================
Run release_04: release 1.3, five levels from a clean checkout
==============================================================

1. Run
======

Commit 5c9c2f9 was cloned into a new folder under /var/cache whose build
folder was an empty cache folder, and the release target ran with an empty
HOME::

   make release FLOW_THREADS=8

The target rebuilt every level, built the iteration-monitor ECO on the
rebuilt kit-update ECO database and proved it equal to the patched RTL,
signed each level off with the release bars (``signoff run --release``,
version 1.6d of the command), ran each level's own checks and built the
hand-off views of the ECO database, the grade, the compact derivative and
the iteration-monitor ECO. It started at 03:48:15 UTC and ended at 08:16:37
UTC with exit 0, 268.4 minutes in all:

.. table:: Table 1. Phases of the release run

   ======================================================  ===============  ==========
   Phase                                                   Ends (UTC)       Minutes
   ======================================================  ===============  ==========
   Synthesis to GDS of the frozen flow, the grade and the  03:56:00         7.8
   derivative, the kit-update ECO and its equivalence
   proof (make -j 4)
   Iteration-monitor ECO (synthesis of the patched RTL to  03:59:34         3.6
   GDS) and its equivalence proof
   Hand-off views of the four handed-over levels, beside   04:13:18         13.7
   the sign-offs
   Sign-off of the frozen design (03:59:44 to 05:20:26)    05:22:56         83.4
   and of the grade (03:59:51 to 05:22:56), --release
   -j 5 each
   Own checks of the frozen design and of the grade        05:28:39         5.7
   Sign-off of the derivative (05:28:39 to 06:42:19) and   06:47:27         78.8
   of the ECO (05:28:52 to 06:47:27), each with its own
   checks after it
   Sign-off of the iteration-monitor ECO (06:47:40 to      08:12:14         84.8
   08:12:14, --release -j 5, alone)
   Own checks of the iteration-monitor ECO                 08:16:37         4.4
   ======================================================  ===============  ==========

Two sign-offs at five checks each kept a load of about 10 on the 15 cores
until 06:47; the fifth sign-off then ran alone at five checks, and the CI
command of section 6 and the path-class timing of section 4 ran beside it.
Memory in use peaked at 41.6 GB of 47 GB at 04:54, while two sign-offs ran,
reached 40.7 GB again at 06:13 and stayed under 34 GB after 06:26. Release 1.2's release run took
199.4 minutes for four levels (run release_03); the fifth level's sign-off
added 84.8 minutes in which only one sign-off ran.

2. Byte-for-byte rebuild
========================

Table 2 gives the first 16 digits of the SHA-256 sums of the rebuilt
layouts. The four released levels equal those of run release_03, and the
iteration-monitor ECO's DEF, netlist and GDS equal those of the database
that run eco2_02 signed off (commit 87b5457, and every later commit, built
the same files), GDS write dates included.

.. table:: Table 2. Sums of the rebuilt layouts

   ======================  ================  =================================
   File                    release_04        Equal to
   ======================  ================  =================================
   frozen dtmb_fec.def     f7688bf6a04cf2f9  release_03, rebuild_03
   frozen dtmb_fec.v       a29d0ac1b88b1448  release_03, rebuild_03
   frozen dtmb_fec.gds     fb55e278c79c481b  release_03, rebuild_03
   ECO dtmb_fec.def        41a1b2f30186730d  release_03, rebuild_03
   ECO dtmb_fec.v          f91aa4cc4182e086  release_03, rebuild_03
   ECO dtmb_fec.gds        5433c608d7202e51  release_03, rebuild_03
   grade dtmb_fec.def      5525c2211659950a  release_03, rebuild_03
   grade dtmb_fec.v        1f81a092597a4007  release_03, rebuild_03
   grade dtmb_fec.gds      59c5de4403ba7d81  release_03, rebuild_03
   compact dtmb_fec.def    3d6dad6aaec25cc0  release_03, rebuild_03
   compact dtmb_fec.v      9b575ee95da05c20  release_03, rebuild_03
   compact dtmb_fec.gds    83aaf41b00e14c0b  release_03, rebuild_03
   eco2 dtmb_fec.def       64984b08f50a42c8  eco2_02
   eco2 dtmb_fec.v         27563011a65ff810  eco2_02
   eco2 dtmb_fec.gds       ea84069d8a290340  eco2_02
   ======================  ================  =================================

Every figure of report.json equals that of the matching earlier sign-off
(release_03 for the four released levels, eco2_02 for the iteration-monitor
ECO) but rtl_simulation_s, the bench's own simulation time.

.. image:: pictures/release_04_eco2_routed.png
   :width: 600

The picture is the iteration-monitor ECO's routed layout as the release run
drew it (build/eco2/final, scaled to 800 pixels); runs/pictures/eco2_02_cells.png
marks the ECO's cells on the same layout.

3. Verdicts
===========

All five levels are signed off, with the release bars::

   SIGNOFF PASS dtmb_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_1g25: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check had nothing to compare in this run: the clone stood in a
cache folder with no locked set beside it ("there is no ../shared/lock, so
nothing was compared"), whereas release_03's clone stood beside it. The
lock check was therefore run on its own on a clone of the same commit that
stands beside the locked set, one configuration at a time::

   signoff run signoff/NAME.toml --only lock --out build/signoff_lock/NAME

It passed at all five levels: 0 of 33 locked files missing or changed, 0
pending rows off the locked list, and (at every level but the ECO, which
has no limits file of its own name) 0 locked limits files of the level's
name left out. Every other check ran inside the release run.

The record check passed 16 of 16 items at each level. Table 3 gives the
sign-off figures of the five levels from this run.

.. table:: Table 3. Sign-off figures of the release run

   ===============================  ==============  ==============  ==============  ==============  ==============
   Figure                           Frozen          ECO             Grade           Compact         Iteration ECO
   ===============================  ==============  ==============  ==============  ==============  ==============
   clk_core period (ps)             909             909             800             909             909
   Die area (um2)                   53,438          53,438          53,438          42,962          53,438
   Setup / hold, func SS (ps)       +103.0 / +34.4  +39.7 / +47.6   +44.9 / +47.0   +94.5 / +45.1   +39.8 / +48.5
   Setup / hold, func TT (ps)       +237.2 / +20.8  +182.2 / +30.1  +138.5 / +28.5  +217.6 / +29.7  +180.7 / +30.8
   Setup / hold, func FF (ps)       +297.5 / +4.1   +255.4 / +18.6  +184.2 / +17.3  +276.9 / +18.6  +255.1 / +16.0
   Setup / hold, shift SS (ps)      +186.2 / +34.4  +116.8 / +47.6  +165.7 / +47.0  +214.7 / +45.1  +113.1 / +48.5
   Setup / hold, shift FF (ps)      +547.9 / +4.1   +512.3 / +18.6  +447.8 / +17.3  +496.9 / +18.6  +508.6 / +16.0
   DRC markers beyond stock rules   0               0               0               0               0
   Router violations                0               0               0               0               0
   IR drop VDD / VSS                1.49 / 1.37 %   1.52 / 1.45 %   1.39 / 1.51 %   1.22 / 1.34 %   1.52 / 1.45 %
   Power at the workload, TT        112.8 mW        114.6 mW        129.3 mW        114.2 mW        114.5 mW
   Standard cells, routed           76,147          85,283          79,082          78,390          85,514
   Cell area (um2)                  11,308.6        12,308.8        11,571.4        11,538.6        12,334.2
   Registers                        17,894          17,894          17,894          17,894          17,930
   Cycles per codeword              33,942          33,942          33,941          33,942          33,942
   Lines, branches covered          100 %, 100 %    100 %, 100 %    100 %, 100 %    100 %, 100 %    100 %, 100 %
   Mutants caught (all, control)    27/30, 18/20    27/30, 18/20    27/30, 18/20    27/30, 18/20    27/30, 18/20
   Planted faults caught            -               -               -               -               2 of 2
   ===============================  ==============  ==============  ==============  ==============  ==============

The iteration-monitor ECO's largest drops are 10.7 mV on VDD, at
clkbuf_5_2_0_clk_core, and 10.1 mV on VSS, at a register of the posterior
memory's write data, against a limit of 3 % of 0.7 V.

Its frozen check, against release 1.0's ECO database, passed 7 of 7 items
(ports, pins, pin order, outline, placement and clock tree with 0 changes
outside the except list, and 0 except names matching no change) with the
ECO's size: 593 cells added, 362 removed, 0 resized, 0 moved and 1,444 nets
rerouted. Before its sign-off, make compared the committed [frozen] table
with eco/eco2_frozen.py's output on this build (362 removed cells and 2
register patterns) and found them equal. The ECO's frozen check found the
frozen database's ports, pins, pin order, outline and clock tree unchanged,
the grade's the ECO database's ports, pins, pin order and outline, and the
derivative's the ECO database's ports and pin order.

The patched bench ran its 12 runs, all BENCH PASS, in 18.5 s of simulation
together (limit 40 s); both planted faults in the patched lines failed the
bench (the write-and-update assertion in run registers, seed 11, and a wrong
ITER_MONITOR[1] read in run channels, seed 10).

4. Iteration-monitor ECO by path class
======================================

scripts/path_classes.tcl ran on the release run's own eco2 DEF and hand-off
SPEF at SS and FF, with release 1.0's functional constraints and the
updated kit's layer RC::

   CHECK_CORNER=SS CHECK_KIT=build/kit_update CHECK_SDC=constraints/dtmb_fec_func.sdc \
     CHECK_DESIGN=build/eco2/final/dtmb_fec.def CHECK_SPEF=build/eco2/handoff/dtmb_fec_SS.spef \
     openroad -exit -no_init scripts/path_classes.tcl

.. table:: Table 4. Slack by path class against run eco_02 (ps)

   ======================  ======  ==========  ======  ======  ==========  ======
   Class                   Setup SS                    Hold FF
   ----------------------  --------------------------  --------------------------
   \                       eco_02  release_04  change  eco_02  release_04  change
   ======================  ======  ==========  ======  ======  ==========  ======
   layer scheduler         +55.5   +55.5       0.0     +24.1   +24.3       +0.2
   BCH log                 +50.6   +50.6       0.0     +27.2   +27.3       +0.1
   output stage            +39.7   +39.8       +0.1    +29.2   +29.0       -0.2
   from ts_tready          +39.7   +39.8       +0.1    +29.2   +29.0       -0.2
   to stream outputs       +220.0  +219.9      -0.1    +63.2   +63.4       +0.2
   from LLR inputs         +118.9  +119.0      +0.1    +24.2   +23.9       -0.3
   to llr_ready            +183.9  +183.8      -0.1    +146.9  +147.1      +0.2
   rotator and lane array  +81.5   +81.5       0.0     +22.5   +22.5       0.0
   from macro outputs      +136.9  +136.8      -0.1    +167.3  +167.3      0.0
   to macro inputs         +158.8  +159.3      +0.5    +22.7   +22.6       -0.1
   register file           +97.4   +84.2       -13.2   +30.7   +36.0       +5.3
   from done_iterations    \-      +153.3      \-      \-      +39.3       \-
   all clk_core            +39.7   +39.8       +0.1    +19.2   +16.0       -3.2
   ======================  ======  ==========  ======  ======  ==========  ======

The release_04 columns equal run eco2_02's. No class outside the register
file and the done_iterations path lost more than 0.1 ps of setup in the
functional mode; sign-off's shift mode at SS is 3.7 ps below eco_02's on
the rst_core_n reset paths (+113.1 against +116.8 ps), within the 5 ps of
the specification. The worst setup path at SS is ts_tready to
u_output.skid_valid (+39.8 ps); the worst hold path at FF is the new scan
input of u_reg_file.iteration_last[1][1] after u_reg_file.failed_count[0][1]
(+16.0 ps), so the 16 ps hold margin survives whole, with nothing to spare.

5. Own checks
=============

Every own check passed on every level:

.. table:: Table 5. Own checks of the release run

   =================  ======================  ======================  ======================  ======================  ======================
   Check              Frozen                  ECO                     Grade                   Compact                 Iteration ECO
   =================  ======================  ======================  ======================  ======================  ======================
   check_floorplan    PASS                    PASS                    PASS                    PASS                    PASS
   check_scan         PASS, 8 chains, 256     PASS, 8 chains, 256     PASS, 8 chains, 256     PASS, 8 chains, 256     PASS, 8 chains, 256
                      bits each               bits each               bits each               bits each               bits each (chain 5 of
                                                                                                                      2,913 flip-flops)
   check_reset        PASS, RTL and netlist   PASS, RTL and netlist   PASS, RTL and netlist   PASS, RTL and netlist   PASS, patched RTL and
                                                                                                                      netlist
   check_slvt         PASS, 0.0 % of 76,147   PASS, 0.0 % of 85,283   PASS, 3.5 % of 79,082   PASS, 3.8 % of 78,390   PASS, 0.0 % of 85,514
   check_passthrough  PASS                    PASS                    PASS                    PASS                    PASS
   check_banned       not run (banned by      PASS, 0 in netlist, 0   PASS, 0 in netlist, 0   PASS, 0 in netlist, 0   PASS, 0 in netlist, 0
                      intent)                 in GDS (232             in GDS (303             in GDS (297             in GDS (233
                                              structures)             structures)             structures)             structures)
   eco_margin         PASS, setup loss 26.9   -                       -                       -                       -
                      ps within 50 ps
   =================  ======================  ======================  ======================  ======================  ======================

The ECO netlist was proved equal to the frozen one (EQUIVALENT, mode
strict), and the iteration-monitor ECO's netlist to the patched RTL
(EQUIVALENT). check_passthrough met the 650 ps budgets both ways at SS and
FF at every level; on the same layouts runs release_03 and eco2_02 give the
margins (iteration-monitor ECO: setup at SS in +359.4 / out +322.8 ps, hold
at FF in +18.6 / out +57.2 ps). The iteration-monitor ECO's chain lengths
are 2,875, 2,876, 2,876, 2,876, 2,876, 2,913, 576 and 56 flip-flops
(check_floorplan's listing).

6. Hand-off and CI
==================

The hand-off views were built beside the sign-offs into build/eco/handoff,
build/1g25/handoff, build/compact/handoff and build/eco2/handoff, each with
one timing-model session a corner. Table 6 lists the iteration-monitor
ECO's; the other three sets have the sizes of run release_03 but for the
SPEF files, whose date line is one character longer.

.. table:: Table 6. Hand-off views of the iteration-monitor ECO (bytes)

   =====================  ============
   File                   Bytes
   =====================  ============
   dtmb_fec.gds           167,071,766
   dtmb_fec.v             17,963,289
   dtmb_fec.lef           323,980
   dtmb_fec_func.sdc      5,873,754
   dtmb_fec_shift.sdc     5,875,144
   dtmb_fec_model.sdc     5,733,797
   dtmb_fec_SS.spef       162,855,290
   dtmb_fec_TT.spef       162,855,290
   dtmb_fec_FF.spef       162,855,290
   dtmb_fec_SS.lib        3,980,971
   dtmb_fec_TT.lib        4,022,764
   dtmb_fec_FF.lib        4,022,164
   pin_order.cfg          1,283
   =====================  ============

The three Liberty views, the abstract LEF and the pin order are byte for
byte those of run handoff_04, and the SPEF files differ from them only in
their date line, so handoff_04's comparison of the Liberty arcs with the
layout (within 1.75, 1.74 and 1.62 ps at SS, TT and FF) holds for them;
handoff_arcs was not run again in this run.

CI (.ci/run) on a clean clone of 5c9c2f9 with an empty HOME, at the default
8 threads, beside this run's fifth sign-off: 24 passed, 0 failed in 750 s
(12 min 30 s).

7. Not checked
==============

The lock check did not run inside the release run (section 3). The grade's
SS Liberty view still misses handoff_arcs' 3 ps tolerance by 0.01 ps (runs
handoff_02 and release_02), and was not compared again. Timing, power and
IR drop through the SRAM macros rest on their typical-only views and are
estimates at every level. The DRC deck ran on the sign-off command's sample
of windows, and ASAP7 has no antenna rules.
