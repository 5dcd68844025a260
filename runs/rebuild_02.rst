.. ---------------------------------------------------------------------------
.. rebuild_02.rst : released levels rebuilt after the compact level
.. ---------------------------------------------------------------------------

==============================================================
Run rebuild_02: released levels rebuilt after the compact level
==============================================================

1. Run
======

Commit 5445eba added the compact derivative and changed files that the
released levels read: the Makefile (the level switch and the hand-off folder
of a derived level), the sign-off configurations (the bump pattern of
release 1.0's outline moved from dtmb_fec_common.toml into
dtmb_fec_supply.toml, which the three released levels now include) and
scripts/check_floorplan.tcl (a level may name its own starting utilization).
Commit 89a6614 after it changed CI, which makes the kit views once before
its lanes. Commit 0a04003, which holds both, was cloned into a new folder
with an empty build folder, and the three released levels were rebuilt from
synthesis with an empty HOME::

   make -j 3 finish eco eco_equivalence grade FLOW_THREADS=4 GRADE_THREADS=3

The thread counts (four for the frozen design and the ECO, three for the
grade) are lower than the release run's eight and six, to leave processors
to the derivative's sign-off, which ran at the same time. The run took 15
minutes.

2. Result
=========

Every DEF, netlist and GDS is byte-identical to those of the release run of
release 1.1 (run release_02). Table 1 gives the SHA-256 sums, first 16
digits.

.. table:: Table 1. Sums against run release_02

   ======================  ================  ================
   File                    release_02        0a04003
   ======================  ================  ================
   frozen dtmb_fec.def     f7688bf6a04cf2f9  f7688bf6a04cf2f9
   frozen dtmb_fec.v       a29d0ac1b88b1448  a29d0ac1b88b1448
   frozen dtmb_fec.gds     fb55e278c79c481b  fb55e278c79c481b
   ECO dtmb_fec.def        41a1b2f30186730d  41a1b2f30186730d
   ECO dtmb_fec.v          f91aa4cc4182e086  f91aa4cc4182e086
   ECO dtmb_fec.gds        5433c608d7202e51  5433c608d7202e51
   grade dtmb_fec.def      5525c2211659950a  5525c2211659950a
   grade dtmb_fec.v        1f81a092597a4007  1f81a092597a4007
   grade dtmb_fec.gds      59c5de4403ba7d81  59c5de4403ba7d81
   ======================  ================  ================

scripts/gds_compare.py, which masks the write dates, agrees::

   frozen: gds_compare: PASS, 16267528 records equal, 0 of 289 dated headers differ in their dates only
   ECO:    gds_compare: PASS, 16718786 records equal, 0 of 231 dated headers differ in their dates only
   grade:  gds_compare: PASS, 16661491 records equal, 0 of 302 dated headers differ in their dates only

The ECO netlist was proved equal to the frozen one again
(build/eco/equivalence.pass). The sign-off configurations of the released
levels read the same bump pattern as before, now from
signoff/dtmb_fec_supply.toml, and ``signoff validate`` accepts all four
configurations.

3. Not checked here
===================

The sign-off command was not run on the rebuilt databases, since they equal
those that run release_02 signed off. The release run of release 1.2 signs
them off again.
