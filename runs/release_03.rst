.. ---------------------------------------------------------------------------
.. release_03.rst : release run of release 1.2 from a clean checkout
.. ---------------------------------------------------------------------------

==============================================================
Run release_03: release 1.2, four levels from a clean checkout
==============================================================

1. Run
======

Commit 77b4d68 was cloned into a new folder whose build folder was an empty
cache folder, and the release target ran with an empty HOME::

   make release FLOW_THREADS=8

The target rebuilt every level and signed each off with the release bars
(``signoff run --release``, version 1.6d of the command), ran each level's
own checks and built the hand-off views of the ECO database, the grade and
the compact derivative. It started at 17:42:01 UTC and ended at 21:01:23 UTC
with exit 0, 199.4 minutes in all:

.. table:: Table 1. Phases of the release run

   ======================================================  ===============  ==========
   Phase                                                   Ends (UTC)       Minutes
   ======================================================  ===============  ==========
   Synthesis to GDS of the frozen flow, the grade and the  17:51:48         9.8
   derivative, the kit-update ECO and its equivalence
   proof (make -j 4)
   Hand-off views of the ECO, the grade and the            18:03:27         11.7
   derivative, beside the sign-offs
   Sign-off of the frozen design and of the grade side by  19:24:51         93.1
   side (--release -j 5 each)
   Own checks of the frozen design and of the grade        19:31:11         6.3
   Sign-off of the ECO and of the derivative side by side  20:54:34         83.4
   (--release -j 5 each), each started as one level of
   the first pair ended its own checks
   Own checks of the ECO (those of the derivative ended    21:01:23         6.8
   at 20:54:25, beside the ECO's sign-off)
   ======================================================  ===============  ==========

Two sign-offs at five checks each kept a load of about 10 on the 15 cores.
The derivative's sign-off ran from 19:31:11 to 20:48:15 (77.1 minutes) and
the ECO's from 19:30:08 to 20:54:34 (84.4 minutes).
Memory in use peaked at 42.3 GB of 47 GB at 18:01, while the hand-off views
were built beside the two sign-offs, and stayed between 24 and 33 GB after
them. Release 1.1's release run took 250.3 minutes for three levels (run
release_02).

2. Byte-for-byte rebuild
========================

Table 2 gives the first 16 digits of the SHA-256 sums of the rebuilt
layouts. The frozen, ECO and grade layouts equal those of run release_02,
and the derivative's equal those of the database that run compact_02
signed off, so every figure of the four levels equals those runs'.

.. table:: Table 2. Sums of the rebuilt layouts

   ======================  ================  =================================
   File                    release_03        Equal to
   ======================  ================  =================================
   frozen dtmb_fec.def     f7688bf6a04cf2f9  release_02, rebuild_02
   frozen dtmb_fec.v       a29d0ac1b88b1448  release_02, rebuild_02
   frozen dtmb_fec.gds     fb55e278c79c481b  release_02, rebuild_02
   ECO dtmb_fec.def        41a1b2f30186730d  release_02, rebuild_02
   ECO dtmb_fec.v          f91aa4cc4182e086  release_02, rebuild_02
   ECO dtmb_fec.gds        5433c608d7202e51  release_02, rebuild_02
   grade dtmb_fec.def      5525c2211659950a  release_02, rebuild_02
   grade dtmb_fec.v        1f81a092597a4007  release_02, rebuild_02
   grade dtmb_fec.gds      59c5de4403ba7d81  release_02, rebuild_02
   compact dtmb_fec.def    3d6dad6aaec25cc0  compact_01, compact_02
   compact dtmb_fec.v      9b575ee95da05c20  compact_01, compact_02
   compact dtmb_fec.gds    83aaf41b00e14c0b  compact_01, compact_02
   ======================  ================  =================================

.. image:: pictures/release_03_compact_routed.png
   :width: 600

The picture is the derivative's routed layout as the release run drew it
(build/compact/final, scaled to 800 pixels).

3. Verdicts
===========

All four levels are signed off, with the release bars::

   SIGNOFF PASS dtmb_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtmb_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 16 of 16 items at each level: every figure it
compares lay within its tolerance of runs/signoff.csv, and no figure was
missing from it. Table 3 gives the sign-off figures of the four levels from
this run.

.. table:: Table 3. Sign-off figures of the release run

   ===============================  ==============  ==============  ==============  ==============
   Figure                           Frozen          ECO             Grade           Compact
   ===============================  ==============  ==============  ==============  ==============
   clk_core period (ps)             909             909             800             909
   Die area (um2)                   53,438          53,438          53,438          42,962
   Setup / hold, func SS (ps)       +103.0 / +34.4  +39.7 / +47.6   +44.9 / +47.0   +94.5 / +45.1
   Setup / hold, func TT (ps)       +237.2 / +20.8  +182.2 / +30.1  +138.5 / +28.5  +217.6 / +29.7
   Setup / hold, func FF (ps)       +297.5 / +4.1   +255.4 / +18.6  +184.2 / +17.3  +276.9 / +18.6
   Setup / hold, shift SS (ps)      +186.2 / +34.4  +116.8 / +47.6  +165.7 / +47.0  +214.7 / +45.1
   Setup / hold, shift FF (ps)      +547.9 / +4.1   +512.3 / +18.6  +447.8 / +17.3  +496.9 / +18.6
   DRC markers beyond stock rules   0               0               0               0
   Router violations                0               0               0               0
   IR drop VDD / VSS                1.49 / 1.37 %   1.52 / 1.45 %   1.39 / 1.51 %   1.22 / 1.34 %
   Power at the workload, TT        112.8 mW        114.6 mW        129.3 mW        114.2 mW
   Standard cells, routed           76,147          85,283          79,082          78,390
   Cell area (um2)                  11,308.6        12,308.8        11,571.4        11,538.6
   Cycles per codeword              33,942          33,942          33,941          33,942
   Lines, branches covered          100 %, 100 %    100 %, 100 %    100 %, 100 %    100 %, 100 %
   Mutants caught (all, control)    90 %, 90 %      90 %, 90 %      90 %, 90 %      90 %, 90 %
   ===============================  ==============  ==============  ==============  ==============

The derivative's largest drops are 8.51 mV on VDD, at the clock buffer
clkbuf_6_0__f_clk_core, and 9.38 mV on VSS, at a register of the HD buffer,
against a limit of 3 % of 0.7 V.

The ECO's frozen check found ports, pins, pin order, outline and clock tree
of the frozen database unchanged, the grade's found the ports, pins, pin
order and outline of the ECO database unchanged, and the derivative's found
the ports and the pin order of the ECO database unchanged.

4. Own checks
=============

Every own check passed on every level:

.. table:: Table 4. Own checks of the release run

   =================  ======================  ======================  ======================  ======================
   Check              Frozen                  ECO                     Grade                   Compact
   =================  ======================  ======================  ======================  ======================
   check_floorplan    PASS, 48.0 % start      PASS, 48.0 % start      PASS, 48.2 % start      PASS, 42,962 um2,
                                                                                              60.2 % start, aspect
                                                                                              1.156
   check_scan         PASS, 8 chains, 256     PASS, 8 chains, 256     PASS, 8 chains, 256     PASS, 8 chains, 256
                      bits each               bits each               bits each               bits each
   check_reset        PASS, RTL and netlist   PASS, RTL and netlist   PASS, RTL and netlist   PASS, RTL and netlist
   check_slvt         PASS, 0.0 % of 76,147   PASS, 0.0 % of 85,283   PASS, 3.5 % of 79,082   PASS, 3.8 % of 78,390
   check_passthrough  PASS, SS setup in       PASS, SS setup in       PASS, SS setup in       PASS, SS setup in
                      +384.3, out +328.4;     +359.4, out +322.8;     +359.6, out +260.7;     +359.7, out +340.3;
                      FF hold in +9.8, out    FF hold in +18.6, out   FF hold in +21.9, out   FF hold in +22.9, out
                      +57.0 ps                +57.2 ps                +57.8 ps                +54.2 ps
   check_banned       not run (banned by      PASS, 0 in netlist, 0   PASS, 0 in netlist, 0   PASS, 0 in netlist, 0
                      intent)                 in GDS (232             in GDS (303             in GDS (297
                                              structures)             structures)             structures)
   eco_margin         PASS, setup loss 26.9   -                       -                       -
                      ps within 50 ps,
                      21,053 um2 free
   =================  ======================  ======================  ======================  ======================

The ECO netlist was proved equal to the frozen one (EQUIVALENT, mode
strict). The pass-through margins are against the 650 ps budgets each way.
check_banned does not run on the frozen design, whose netlist holds 30,558
banned instances of the original kit, by intent.

5. Hand-off
===========

The hand-off views were built beside the sign-offs: those of the ECO
database in build/eco/handoff, of the grade in build/1g25/handoff and of
the derivative in build/compact/handoff, each with one timing-model session
a corner. Table 5 lists them.

.. table:: Table 5. Hand-off views of the release run (bytes)

   =====================  ============  ============  ============
   File                   ECO           Grade         Compact
   =====================  ============  ============  ============
   dtmb_fec.gds           166,236,050   166,075,936   141,161,368
   dtmb_fec.v             17,902,174    16,907,383    16,784,812
   dtmb_fec.lef           323,980       323,980       323,454
   dtmb_fec_func.sdc      5,854,110     5,865,811     5,869,047
   dtmb_fec_shift.sdc     5,855,500     5,867,201     5,870,437
   dtmb_fec_model.sdc     5,714,153     5,725,854     5,729,090
   dtmb_fec_SS.spef       161,723,550   157,748,441   149,411,945
   dtmb_fec_TT.spef       161,723,550   157,748,441   149,411,945
   dtmb_fec_FF.spef       161,723,550   157,748,441   149,411,945
   dtmb_fec_SS.lib        3,981,184     3,831,807     3,904,154
   dtmb_fec_TT.lib        4,022,406     3,895,213     3,958,881
   dtmb_fec_FF.lib        4,022,471     3,893,123     3,949,229
   pin_order.cfg          1,283         1,283         1,283
   =====================  ============  ============  ============

The sizes equal those of runs release_02 (ECO and grade) and handoff_03
(compact).

After the release, make LEVEL=compact handoff_arcs compared the 24 arcs of
each of the derivative's Liberty views with the layout timed at the same
corner::

   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.39 ps  (SS)
   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.34 ps  (TT)
   handoff_arcs: PASS, 24 arcs within 3.0 ps, largest difference 2.27 ps  (FF)

These equal the figures of run handoff_03.

The grade's views were built from the same database as in run release_02
and have the same sizes, but were not compared again in this run. Their SS
view missed the 3 ps tolerance of handoff_arcs by 0.01 ps on the
ts_tdata[0] late arc in runs handoff_02 and release_02, and that miss stays
listed.

6. Not checked
==============

Timing, power and IR drop through the SRAM macros rest on their
typical-only views and are estimates at every level. The DRC deck ran on the
sign-off command's sample of windows, and ASAP7 has no antenna rules.
