.. ---------------------------------------------------------------------------
.. ready_01.rst : ready-in-reset change and scan_en timing on four levels
.. ---------------------------------------------------------------------------

=====================================================================
Run ready_01: llr_ready in reset and scan_en timing, four levels
=====================================================================

1. Cause and fix
================

With the ingest hunting, the decoder free and a beat offered at every
clk_core edge, llr_ready was sampled high at the first, second and third
rising edges after rst_core_n fell. The core's synchronized reset is
asserted from the third edge, so the beat of that edge was transferred into
an ingest already in reset and discarded. The ready register was cleared
only by the synchronized reset, one edge after the reset took hold. Commit
4611f22 clears it also from the reset synchronizer's first plain stage
(reset_early, the reset input in scan_mode), as eco/reset_ready_rtl.patch,
and tightens the bench (eco/reset_ready_tb.patch): the LLR rule requires
llr_ready low from the third edge, and the core_reset run adds eight core
resets at random phases while the ingest hunts with a beat offered at every
edge, also in the reset.

The shift mode held scan_en and scan_mode at 1 by case analysis, so the
scan-enable tree and the clock gates' test enables were timed in no
sign-off mode, and the hand-off views carried no scan_en arc. Commit
8335cef holds only scan_mode in the shift mode of every level, leaves
scan_en free against its 4 ns budget, and leaves its functional case
analysis out of the hand-off timing views.

2. Bench
========

The tightened bench was run on scratch copies with ``signoff run --only
bench`` (4 cores). Table 1 gives the results of the core_reset run.

.. table:: Table 1. core_reset run of the patched bench

   =============================================  ======  ============================================
   RTL                                            Result  Lines
   =============================================  ======  ============================================
   frozen RTL                                     FAIL    ``llr_ready 1 at edge 3 after rst_core_n
                                                          fell``; ``hunting reset 0: llr_ready 1 at
                                                          the third edge`` for all 8 resets; 643
                                                          beats taken against 635
   patched RTL                                    PASS    ``llr_ready low at the third edge in 8 of
                                                          8``; the 11 other runs pass
   patched RTL with the ITER_MONITOR patches      PASS    8 of 8
   netlists of the frozen and the patched RTL     FAIL /  gate-level run of core_reset from four
   (gate-level, four start states)                PASS    start states
   =============================================  ======  ============================================

The run costs 119 clk_core cycles of simulated time, and cycles per codeword
stay at 33,942.

3. Layouts
==========

``make -j 4 finish eco eco_equivalence grade compact`` and then ``make eco2
eco2_equivalence spares spares_equivalence`` (FLOW_THREADS=8) rebuilt every
level in about 8 minutes. The frozen design and the kit-update ECO are byte for
byte those of release_05 (DEF f7688bf6 and 41a1b2f3). The grade and the
derivative were synthesized afresh from build/patched and laid out with
their flows unchanged. The iteration-monitor ECO copied the ready
register's cone beside the ITER_MONITOR cones: 800 cells added and 392
removed (593 and 362 in eco2_02), with every input port that the cone reads
on a buffer of its own. The spare stage placed the same 90 groups. The
proofs of make eco2_equivalence and spares_equivalence gave EQUIVALENT, and
sign-off's equivalence check passed at every level. New sums: grade DEF e0db9291,
compact f6493687, iteration-monitor ECO e4e1fc22, spares ffc330fa.

.. image:: pictures/ready_01_spares_routed.png
   :width: 600

The picture is the spare database as built (build/spares/final, scaled to
800 pixels). pictures/ready_01_grade_routed.png and
pictures/ready_01_compact_routed.png show the grade and the derivative.

4. Sign-off runs
================

The first sign-offs of the spare database and the grade (--release, -j 6)
were stopped by the kernel's out-of-memory killer after 15 and 21 minutes,
with CI run beside them (44 of 47 GB in use). Each level was then signed
off with one other beside it and only two-thread scripts (path classes,
view comparisons) besides. The iteration-monitor
ECO and the derivative, with --release, passed every check but record::

   SIGNOFF FAIL dtmb_fec_eco2 (not signed off): 30 passed; failed: record
     fail exceptions: 9, recorded as 10 (within 0.02)
     fail timed_endpoints: 94105, recorded as 76176 (within 1.52e+03)
   SIGNOFF FAIL dtmb_fec_compact (not signed off): 29 passed; failed: record

The shift mode now times the scan-enable tree, so about 18,000 more
endpoints are timed and the case analysis of scan_en is no longer counted
among the exceptions. The four levels were then signed off with --record
(-j 6, two at a time), which writes their figures to runs/signoff.csv::

   SIGNOFF PASS dtmb_fec_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS dtmb_fec_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dtmb_fec_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS dtmb_fec_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's frozen design and ECO database, whose layouts did not change,
were then signed off with the present shift constraints and --record, two
at a time::

   SIGNOFF PASS dtmb_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dtmb_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every slack equals release_05's (setup at SS +103.0 and +39.7 ps, hold at
FF +4.1 and +18.6 ps, shift setup at SS +186.2 and +116.8 ps), only their
recorded timed endpoints and exceptions moved, and their own checks passed
(eco_margin among them: 26.9 ps of the 50 ps reserve).

The --record runs gave the same figures as the --release runs of the
iteration-monitor ECO and the derivative. Each took 41 to 52 minutes with its own checks, at six checks, two
at a time, and the version of the command is 1.6d.

Table 2 gives the worst slack of the sign-off runs beside release_05.

.. table:: Table 2. Worst slack of sign-off (ps), release_05 and ready_01

   ==============  =============  =============  ===============  ===============
   Slack           Grade          Compact        Iteration ECO    Spares
   ==============  =============  =============  ===============  ===============
   setup func SS   +44.9 / +9.4   +94.5 / +70.5  +39.8 / +39.5    +39.5 / +39.4
   setup func TT   - / +118.6     - / +188.0     +180.7 / +180.0  +181.0 / +179.9
   setup func FF   - / +174.7     - / +251.4     +255.1 / +254.5  +255.3 / +252.5
   setup shift SS  - / +164.1     - / +122.8     +113.1 / +108.3  +113.1 / +108.3
   setup shift FF  - / +456.8     - / +462.6     +508.6 / +507.0  +508.5 / +506.9
   hold func FF    +17.3 / +16.7  +18.6 / +18.4  +16.0 / +15.6    +16.0 / +15.6
   hold shift FF   - / +16.7      - / +18.4      +16.0 / +15.6    +16.0 / +15.6
   ==============  =============  =============  ===============  ===============

The worst setup path of the grade is ts_tready to u_output.ts_tdata[72] at
SS, 9.4 ps. The grade's new layout met timing with 35.5 ps less than its
first one, and the flow's last figure (+8.0 ps at finish) was again below
sign-off's. The iteration-monitor ECO's and the spare database's worst FF
setup path now runs from llr_channel[0] to the copied ready cone, and their
hold at FF is 0.4 ps below release 1.3's, from u_reg_file.failed_count[0][1]
to u_reg_file.iteration_last[1][1], a path that the change does not touch.

5. scan_en
==========

Table 3 gives the worst slack of paths from scan_en (scripts/path_classes.tcl
with the shift constraints on the hand-off SPEF of each level).

.. table:: Table 3. Paths from scan_en in the shift mode (ps)

   ================  ========  =======  ========  =======
   Level             Setup SS  Hold SS  Setup FF  Hold FF
   ================  ========  =======  ========  =======
   dtmb_fec_spares   +3,869.1  +137.1   +4,981.7  +56.0
   dtmb_fec_eco2     +3,869.7  +137.0   +4,983.9  +57.9
   dtmb_fec_1g25     +4,405.7  +126.8   +5,217.3  +48.2
   dtmb_fec_compact  +4,967.8  +107.6   +5,472.8  +42.1
   ================  ========  =======  ========  =======

The worst setup path of the spare database runs through the scan-enable
buffer scan_enable_branch_12 to u_ingest.beat_data[29]. With the earlier
shift constraints the same script finds no path from scan_en and fails
(``path_classes: FAIL, 6 classes hold no timed path``). The hand-off SDC of
the shift mode holds scan_en's 4 ns input delay, and each Liberty view has
setup and hold arcs of scan_en against clk_core, clk_fab and clk_reg.

6. Path classes and own checks
==============================

Table 4 gives the worst slack by class in the functional mode, setup at SS
and hold at FF, from path_classes.tcl on the hand-off SPEF.

.. table:: Table 4. Path classes, setup SS / hold FF (ps)

   =================  =============  =============  =============  =============
   Class              Spares         Iteration ECO  Grade          Compact
   =================  =============  =============  =============  =============
   layer scheduler    52.5 / 24.2    52.6 / 24.1    76.0 / 25.1    80.9 / 22.2
   BCH log            50.5 / 27.4    50.6 / 27.5    89.3 / 25.9    98.3 / 29.5
   output stage       39.4 / 29.0    39.5 / 31.0    9.4 / 28.7     70.5 / 28.6
   stream outputs     220.3 / 63.3   220.1 / 61.3   134.5 / 57.1   120.2 / 63.0
   LLR inputs         53.2 / 24.0    53.4 / 26.0    56.1 / 26.7    114.9 / 29.7
   llr_ready          160.9 / 155.5  160.9 / 153.4  183.6 / 106.9  211.5 / 154.7
   rotator and lanes  81.4 / 22.4    81.5 / 22.4    62.4 / 21.8    99.4 / 21.4
   macro outputs      136.3 / 167.3  136.4 / 167.3  127.5 / 171.0  158.1 / 167.9
   macro inputs       159.9 / 22.3   159.9 / 22.3   92.8 / 22.4    147.3 / 21.9
   register file      84.8 / 35.4    85.1 / 35.4    90.4 / 28.0    107.4 / 33.3
   all clk_core       39.4 / 15.6    39.5 / 15.6    9.4 / 16.7     70.5 / 18.8
   =================  =============  =============  =============  =============

The LLR inputs of the two ECO levels lose 65.7 ps of setup against release
1.3 (118.9 ps): llr_valid, llr_channel and llr_frame_start now also feed the
copied ready cone through the new port buffers.

Every own check of the four levels passed (check_floorplan, scan_chains,
check_scan, check_reset on the patched RTL and netlist, check_slvt,
check_passthrough, check_banned, and check_spares on the spare database).
Table 5 gives the pass-through margins.

.. table:: Table 5. Pass-through margins (ps)

   ================  ====================================  ===========
   Level             Setup SS, in / out Hold FF, in / out
   ================  ====================================  ===========
   dtmb_fec_spares   359.3 / 322.9                         18.6 / 57.1
   dtmb_fec_eco2     359.4 / 322.8                         18.6 / 57.2
   dtmb_fec_1g25     354.4 / 351.5                         23.4 / 50.7
   dtmb_fec_compact  366.9 / 242.8                         19.1 / 57.7
   ================  ====================================  ===========

7. Hand-off views
=================

The views of the four levels were built (``make LEVEL=... handoff``) and
compared with handoff_arcs at SS, TT and FF. The spare database (largest
difference 1.76, 1.75, 1.62 ps), the iteration-monitor ECO (1.75, 1.74,
1.62 ps) and the grade (2.33, 2.30, 2.13 ps) pass. The grade's SS arc that
was 3.01 ps off in handoff_02 is now within the tolerance.

The derivative fails at every corner::

   llr_data[0] setup rise: -68.04 ps from the view, -61.82 ps on the layout
   ts_tdata[0] late rise: 624.23 ps from the view, 616.16 ps on the layout
   handoff_arcs: FAIL, 8 faults over 24 arcs (tolerance 3.0 ps)

Every clk_core arc is 5.8 to 8.2 ps off, and the clk_reg and clk_fab arcs
are within 2.2 ps. The new layout puts the clk_core root buffer 71.6 um
from the pin, on 72.8 um of wire (18.1 um in the spare database), which
gives a 52 ps slew at the pin at SS. The view was written again with the
scan_en case analysis kept and gave the same figures, so the cause lies in
the root wire and not in the changed view constraints. This is an open miss
of the derivative's views.

8. CI
=====

CI (.ci/run) on a clean clone of commit fd60c8b, with an empty build folder
and an empty HOME at the default 8 threads, alone on the machine, passed
its 26 steps (the new one makes the patched copies) in 8 minutes 58
seconds. The longest step was the bench lane's sign-off run (531 s).

9. Not checked
==============

- No release run was made. The iteration-monitor ECO and the derivative
  passed with --release except record; the spare database and the grade
  were signed off with --record only.
- The stream port still completes a beat at the third edge of a core reset
  when the sink holds ts_tready high, a beat offered before the reset. The
  interface document allows it, and it was not changed.
