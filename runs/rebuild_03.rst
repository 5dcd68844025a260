.. ---------------------------------------------------------------------------
.. rebuild_03.rst : released levels rebuilt after the iteration-monitor ECO
.. ---------------------------------------------------------------------------

================================================================
Run rebuild_03: released levels rebuilt after the iteration ECO
================================================================

1. Run
======

The iteration-monitor ECO changed files that the four released levels
read. The Makefile gained the level switch LEVEL=eco2, the design
description file as a variable (design.json for the released levels), the
ECO's stages, its sign-off target, and a guard that keeps the generic
finishing rules out of the ECO level's own make (commits ab761a0, d1e6142
and 9b7c864). scripts/level_design.py gained the ECO level (ab761a0), and
flow/picture.tcl was changed in d1e6142 and restored in 644653c.
scripts/path_classes.tcl gained two path classes; no build step reads it.

Commit 9b7c864, which holds all of these, was cloned into a new folder with
an empty build folder, and the four released levels were rebuilt from
synthesis with an empty HOME, at two threads each while the ECO level's
partial sign-off ran beside them::

   make -j 3 finish eco grade compact FLOW_THREADS=2 GRADE_THREADS=2 COMPACT_THREADS=2

The run took 12.5 minutes.

2. Result
=========

Every DEF, netlist and GDS is byte-identical to those of the release run of
release 1.2 (run release_03). Table 1 gives the SHA-256 sums, first 16
digits. The GDS files are equal whole, write dates included, so the
date-masked comparison of scripts/gds_compare.py was not needed.

.. table:: Table 1. Sums against run release_03

   ======================  ================  ================
   File                    release_03        9b7c864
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
   ======================  ================  ================

CI on a clean clone of commit c3249b8 regenerated the design descriptions
of the grade and the derivative and found them equal to the committed ones.

3. Not checked here
===================

The sign-off command was not run on the rebuilt databases, since they equal
those that run release_03 signed off. The commits after 9b7c864 add tests,
CI steps, documents, run records and the ECO level's own configuration;
none is read by a build step of the four released levels.
