.. ---------------------------------------------------------------------------
.. release_02.rst : release run of release 1.1 from a clean checkout
.. ---------------------------------------------------------------------------

===============================================================
Run release_02: release 1.1, three levels from a clean checkout
===============================================================

1. Run
======

Commit ccb6c26 was cloned into a new folder whose build folder was an empty
cache folder, and the release target ran with an empty HOME::

   make release FLOW_THREADS=8

The target rebuilt every level and signed each off with the release bars
(``signoff run --release``, version 1.6d of the command), ran each level's
own checks and built the hand-off views of the ECO database and of the
grade. It started at 11:04:37 UTC and ended at 15:14:53 UTC with exit 0,
250.3 minutes in all:

.. table:: Table 1. Phases of the release run

   ======================================================  ===============  ==========
   Phase                                                   Ends (UTC)       Minutes
   ======================================================  ===============  ==========
   Synthesis to GDS of the frozen flow and the grade, the  11:13:56         9.3
   kit-update ECO and its equivalence proof (make -j 3)
   Sign-off of the frozen design and of the ECO side by    13:38:29         144.5
   side (--release -j 3 each)
   Own checks of the frozen design and of the ECO          13:48:31         10.0
   Sign-off of the grade (--release -j 8)                  14:58:50         70.3
   Own checks of the grade                                 15:07:53         9.1
   Hand-off views of the ECO database and of the grade     15:14:53         7.0
   ======================================================  ===============  ==========

The two sign-offs side by side at three checks each left most cores idle
(a load of about 6 on 15 cores, and 26 to 33 GB in use), and took longer
than release 1.0's two sign-offs one after the other at eight checks each
(run release_01, 128 minutes with the build). The grade's sign-off at eight
checks ran alone.

2. Byte-for-byte rebuild
========================

Table 2 gives the first 16 digits of the SHA-256 sums of the rebuilt
layouts. The frozen and ECO DEF and netlists equal those of run release_01,
and their GDS files equal the date-free GDS of run rebuild_01. The grade's
DEF and netlist equal those of the database that run grade_02 signed off, so
every figure of the three levels equals those runs'.

.. table:: Table 2. Sums of the rebuilt layouts

   ====================  ================  =================================
   File                  release_02        Equal to
   ====================  ================  =================================
   frozen dtmb_fec.def   f7688bf6a04cf2f9  release_01, rebuild_01
   frozen dtmb_fec.v     a29d0ac1b88b1448  release_01, rebuild_01
   frozen dtmb_fec.gds   fb55e278c79c481b  rebuild_01 (date-free GDS)
   ECO dtmb_fec.def      41a1b2f30186730d  release_01, rebuild_01
   ECO dtmb_fec.v        f91aa4cc4182e086  release_01, rebuild_01
   ECO dtmb_fec.gds      5433c608d7202e51  rebuild_01 (date-free GDS)
   grade dtmb_fec.def    5525c2211659950a  grade_02
   grade dtmb_fec.v      1f81a092597a4007  grade_02
   grade dtmb_fec.gds    59c5de4403ba7d81  -
   ====================  ================  =================================

.. image:: pictures/release_02_grade_routed.png
   :width: 600

The picture is the grade's routed layout as the release run drew it
(build/1g25/final, scaled to 800 pixels).

3. Verdicts
===========

All three levels are signed off, with the release bars::

   SIGNOFF PASS dtmb_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 16 of 16 items at each level: every figure it
compares lay within its tolerance of runs/signoff.csv, and no figure was
missing from it. Table 3 gives the sign-off figures of the three levels from this run.

.. table:: Table 3. Sign-off figures of the release run

   ===============================  ==================  ==================  ==================
   Figure                           Frozen (dtmb_fec)   ECO (dtmb_fec_eco)  Grade (1g25)
   ===============================  ==================  ==================  ==================
   clk_core period (ps)             909                 909                 800
   Setup / hold, func SS (ps)       +103.0 / +34.4      +39.7 / +47.6       +44.9 / +47.0
   Setup / hold, func TT (ps)       +237.2 / +20.8      +182.2 / +30.1      +138.5 / +28.5
   Setup / hold, func FF (ps)       +297.5 / +4.1       +255.4 / +18.6      +184.2 / +17.3
   Setup / hold, shift SS (ps)      +186.2 / +34.4      +116.8 / +47.6      +165.7 / +47.0
   Setup / hold, shift FF (ps)      +547.9 / +4.1       +512.3 / +18.6      +447.8 / +17.3
   DRC markers beyond stock rules   0                   0                   0
   Router violations                0                   0                   0
   IR drop VDD / VSS                1.49 / 1.37 %       1.52 / 1.45 %       1.39 / 1.51 %
   Power at the workload, TT        112.8 mW            114.6 mW            129.3 mW
   Standard cells, routed           76,147              85,283              79,082
   Cell area (um2)                  11,308.6            12,308.8            11,571.4
   Cycles per codeword              33,942              33,942              33,941
   Lines, branches covered          100 %, 100 %        100 %, 100 %        100 %, 100 %
   Mutants caught (all, control)    90 %, 90 %          90 %, 90 %          90 %, 90 %
   ===============================  ==================  ==================  ==================

The grade's largest drops are 9.76 mV on VDD and 10.6 mV on VSS, both at
the clock buffer clkbuf_macro_4, against a limit of 3 % of 0.7 V.

The ECO's frozen check found ports, pins, pin order, outline and clock tree
of the frozen database unchanged, and the grade's found the ports, pins, pin
order and outline of the ECO database unchanged.

4. Own checks
=============

Every own check passed on every level:

.. table:: Table 4. Own checks of the release run

   =================  ================================  ================================  ================================
   Check              Frozen                            ECO                               Grade
   =================  ================================  ================================  ================================
   check_floorplan    PASS                              PASS                              PASS
   check_scan         PASS, 8 chains, 256 bits each     PASS, 8 chains, 256 bits each     PASS, 8 chains, 256 bits each
   check_reset        PASS, RTL and netlist             PASS, RTL and netlist             PASS, RTL and netlist
   check_slvt         PASS, 0.0 % of 76,147             PASS, 0.0 % of 85,283             PASS, 3.5 % of 79,082 (2,741)
   check_passthrough  PASS, SS setup in +384.3,         PASS, SS setup in +359.4,         PASS, SS setup in +359.6,
                      out +328.4; FF hold in +9.8,      out +322.8; FF hold in +18.6,     out +260.7; FF hold in +21.9,
                      out +57.0 ps                      out +57.2 ps                      out +57.8 ps
   check_banned       not run (banned by intent)        PASS, 0 in netlist, 0 in GDS      PASS, 0 in netlist, 0 in GDS
                                                        (232 structures)                  (303 structures)
   eco_margin         PASS, setup loss 26.9 ps within   -                                 -
                      50 ps, 21,053 um2 free
   =================  ================================  ================================  ================================

The ECO netlist was proved equal to the frozen one (EQUIVALENT, mode
strict). The pass-through margins are against the 650 ps budgets each way.
check_banned does not run on the frozen design, whose netlist holds 30,558
banned instances of the original kit, by intent.

5. Port paths of the grade
==========================

scripts/path_classes.tcl, run after the release on the grade's routed DEF
with the sign-off command's parasitics of this run, gave the worst slack of
the port classes:

.. table:: Table 5. Worst slack of the grade's port classes (ps)

   ==================  ==========  ========
   Class               Setup, SS   Hold, FF
   ==================  ==========  ========
   from LLR inputs     +44.9       +23.7
   to llr_ready        +169.6      +101.8
   from ts_tready      +47.5       +37.7
   to stream outputs   +123.6      +63.7
   all of clk_core     +44.9       +17.3
   ==================  ==========  ========

These equal the figures of run grade_02.

6. Hand-off
===========

make handoff wrote the views of the ECO database to build/eco/handoff, and
make LEVEL=1g25 handoff those of the grade to build/1g25/handoff, each with
one timing-model session a corner. Table 6 lists them. The ECO's views have
the sizes of run release_01's.

.. table:: Table 6. Hand-off views of the release run (bytes)

   =====================  ============  ============
   File                   ECO           Grade
   =====================  ============  ============
   dtmb_fec.gds           166,236,050   166,075,936
   dtmb_fec.v             17,902,174    16,907,383
   dtmb_fec.lef           323,980       323,980
   dtmb_fec_func.sdc      5,854,110     5,865,811
   dtmb_fec_shift.sdc     5,855,500     5,867,201
   dtmb_fec_model.sdc     5,714,153     5,725,854
   dtmb_fec_SS.spef       161,723,550   157,748,441
   dtmb_fec_TT.spef       161,723,550   157,748,441
   dtmb_fec_FF.spef       161,723,550   157,748,441
   dtmb_fec_SS.lib        3,981,184     3,831,807
   dtmb_fec_TT.lib        4,022,406     3,895,213
   dtmb_fec_FF.lib        4,022,471     3,893,123
   pin_order.cfg          1,283         1,283
   =====================  ============  ============

After the release, make LEVEL=1g25 handoff_arcs compared the 24 arcs of each
of the grade's Liberty views with the layout timed at the same corner::

   handoff_arcs: FAIL, 1 faults over 24 arcs (tolerance 3.0 ps)          (SS)
   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.83 ps  (TT)
   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.66 ps  (FF)

At SS the late ts_tdata[0] arc reads 578.09 ps from the view against
575.08 ps on the layout, 3.01 ps, 0.01 ps over the tolerance, as in run
handoff_02: the view's load axis has points at 2.88 and 11.52 fF, and the
10.20 fF load lies between them. This miss stays listed; the view errs late,
which is safe for setup at the top and 3 ps pessimistic there.

7. Not checked
==============

The DRC deck ran on the command's sample of the die's windows at each level,
ASAP7 has no antenna rules, and timing, power and IR drop through the SRAM
macros rest on typical-only views and are estimates. The commits after
ccb6c26 changed only documents, run records and pictures, which no build
step reads. A clean checkout of commit dd0f1b2, which differs from ccb6c26
in one run record, passed the test command of CI (13 steps, 18 minutes 11
seconds with FLOW_THREADS=6) while the release run's two sign-offs ran, and
a clean checkout of commit 35f33e5, which adds this record, passed it alone
in 14 minutes 42 seconds.
