.. ---------------------------------------------------------------------------
.. rebuild_04.rst : released levels rebuilt after the spare stage
.. ---------------------------------------------------------------------------

=========================================================
Run rebuild_04: released levels rebuilt after the spares
=========================================================

1. Run
======

The spare stage changed files that the five released levels read. The
Makefile gained the level switch LEVEL=spares, the spare stage's targets,
its sign-off target, a variable for the synthesized netlist of the floorplan
check (CHECK_SYNTH, the level's own netlist as before for the other levels),
the spare level in the guard that keeps the generic finishing rules out of
the ECO levels' own make, the spare-plan check and the six-level release
target (commits e3e6a05, 2f69056 and 6693509). tools/ gained the spare
stage's make include and hook (c215d8b, eca606a); only LEVEL=spares reads
them. scripts/check_floorplan.tcl and scripts/scan_chains.py gained the
rule for spare flip-flops (9f8e6c9); no build step reads them.

Commit 9f8e6c9, which holds all of these, was cloned into a new folder with
an empty build folder, and the five released levels and the spare level
were rebuilt from synthesis at 8 flow threads, the four flows side by side::

   make -j 4 finish eco eco_equivalence grade compact FLOW_THREADS=8
   make eco2 eco2_equivalence FLOW_THREADS=8
   make spares spares_equivalence FLOW_THREADS=8

The run took 18.7 minutes (22:25:07 to 22:43:47 UTC) and ended with exit 0.

2. Result
=========

Every DEF, netlist and GDS of the five released levels is byte-identical to
those of the release run of release 1.3 (run release_04), GDS write dates
included, and the spare level's equal those that run spares_02 signed off.
Table 1 gives the SHA-256 sums, first 16 digits.

.. table:: Table 1. Sums against runs release_04 and spares_02

   ======================  ================  ================
   File                    release_04        9f8e6c9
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
   compact dtmb_fec.def    3d6dad6aaec25cc0  3d6dad6aaec25cc0
   compact dtmb_fec.v      9b575ee95da05c20  9b575ee95da05c20
   compact dtmb_fec.gds    83aaf41b00e14c0b  83aaf41b00e14c0b
   eco2 dtmb_fec.def       64984b08f50a42c8  64984b08f50a42c8
   eco2 dtmb_fec.v         27563011a65ff810  27563011a65ff810
   eco2 dtmb_fec.gds       ea84069d8a290340  ea84069d8a290340
   spares dtmb_fec.def     df7b41243c5da4dd  df7b41243c5da4dd (spares_02)
   spares dtmb_fec.v       4b8deeb7d1d12c50  4b8deeb7d1d12c50 (spares_02)
   spares dtmb_fec.gds     53d6e697efb53be6  53d6e697efb53be6 (spares_02)
   ======================  ================  ================

The equivalence proofs of the kit-update ECO (against the frozen netlist),
the iteration-monitor ECO and the spare database (each against the patched
RTL) all ended EQUIVALENT.

3. Not checked here
===================

The rebuilt levels were not signed off again; their sign-off is the release
run's. HOME was not emptied for this run.
