.. ---------------------------------------------------------------------------
.. release_01.rst : release run of both levels from a clean checkout
.. ---------------------------------------------------------------------------

===================================================
Run release_01: both levels from a clean checkout
===================================================

1. Run
======

Commit 762170a was cloned into a new folder whose build folder was an empty
cache folder, and both levels were rebuilt and signed off with the release
bars, then the hand-off views were built::

   make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--release -j 8"
   make handoff FLOW_THREADS=8

make signoff synthesized the frozen RTL, ran the flow to GDS, ran the
kit-update ECO on the routed database, proved the ECO netlist equal to the
frozen one, and ran the sign-off command and the own checks on each level in
turn. It took 128 minutes 35 seconds and ended with exit 0; make handoff
took 2 minutes 32 seconds. The rebuilt frozen DEF and netlist are
byte-identical to those of run final_01, and the rebuilt ECO DEF and netlist
to those of run eco_02, so every figure equals those runs' and the record
check found all 16 figures of each level within 2 % of runs/signoff.csv.

2. Verdicts
===========

Both levels are signed off, with the release bars and nothing open::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dtmb_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dtmb_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Table 1 gives the sign-off figures of both levels from this run.

.. table:: Table 1. Sign-off figures of the release run

   ===============================  ==================  ==================
   Figure                           Frozen (dtmb_fec)   ECO (dtmb_fec_eco)
   ===============================  ==================  ==================
   Setup / hold, func SS (ps)       +103.0 / +34.4      +39.7 / +47.6
   Setup / hold, func TT (ps)       +237.2 / +20.8      +182.2 / +30.1
   Setup / hold, func FF (ps)       +297.5 / +4.1       +255.4 / +18.6
   Setup / hold, shift SS (ps)      +186.2 / +34.4      +116.8 / +47.6
   Setup / hold, shift FF (ps)      +547.9 / +4.1       +512.3 / +18.6
   DRC markers beyond stock rules   0                   0
   Router violations                0                   0
   IR drop VDD / VSS                1.49 / 1.37 %       1.52 / 1.45 %
   Power at the workload, TT        112.8 mW            114.6 mW
   Standard cells                   76,147              85,283
   ===============================  ==================  ==================

The ECO's frozen check found ports, pins, pin order, outline and clock tree
unchanged, and counted 12,246 cells added, 3,110 removed, 29,078 resized,
3,542 moved and 41,323 nets rerouted.

3. Own checks
=============

Every own check passed on both levels. check_passthrough gave these margins
against the 650 ps budgets (frozen, then ECO)::

   in   ss  setup  288 paths  worst slack   384.3 ps      359.4 ps
   in   ff  hold   288 paths  worst slack     9.8 ps       18.6 ps
   out  ss  setup  288 paths  worst slack   328.4 ps      322.8 ps
   out  ff  hold   288 paths  worst slack    57.0 ps       57.2 ps

The other checks printed::

   check_floorplan: PASS                                   (both)
   check_scan: PASS, 8 chains, 256 bits through each       (both)
   check_reset: PASS                                       (both, RTL and netlist)
   check_slvt: PASS, SLVT 0.0% of 76147 cells, limit 32%
   check_slvt: PASS, SLVT 0.0% of 85283 cells, limit 32%
   eco_margin: PASS, setup loss 26.9 ps within 50 ps, 21053 um2 free of 5000 um2 kept
   check_banned: PASS, no banned cell among 85283 standard cells
   check_banned: PASS, no banned cell placed or defined among 85283 standard cells and 232 structures
   EQUIVALENT (mode strict)                                (ECO netlist against the frozen one)

check_banned runs on the ECO only. The frozen netlist holds 30,558 banned
instances and its GDS 58 banned structures, by intent.

4. Hand-off
===========

make handoff wrote the views of the ECO database to build/eco/handoff. Table
2 lists them; each has the size of run handoff_01's view.

.. table:: Table 2. Hand-off views of the release run

   ======================  ============
   File                    Bytes
   ======================  ============
   dtmb_fec.gds            166,236,050
   dtmb_fec.v              17,902,174
   dtmb_fec.lef            323,980
   dtmb_fec_func.sdc       5,854,110
   dtmb_fec_shift.sdc      5,855,500
   dtmb_fec_model.sdc      5,714,153
   dtmb_fec_SS.spef        161,723,550
   dtmb_fec_TT.spef        161,723,550
   dtmb_fec_FF.spef        161,723,550
   dtmb_fec_SS.lib         3,981,184
   dtmb_fec_TT.lib         4,022,406
   dtmb_fec_FF.lib         4,022,471
   pin_order.cfg           1,283
   ======================  ============

5. Not checked
==============

The DRC deck ran on the command's sample of 115 of 575 windows at each level,
ASAP7 has no antenna rules, and timing, power and IR drop through the SRAM
macros rest on typical-only views and are estimates. The later commits of
the release changed only documents and run records, which no build step
reads.
