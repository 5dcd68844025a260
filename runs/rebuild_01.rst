.. ---------------------------------------------------------------------------
.. rebuild_01.rst : release 1.0 rebuilt after shared script changes
.. ---------------------------------------------------------------------------

========================================================
Run rebuild_01: release 1.0 rebuilt after script changes
========================================================

1. Run
======

Two commits changed scripts and constraints that release 1.0 reads, ahead of
the 1.25 GHz grade. Each was checked out into a new folder with an empty
build folder, and the frozen design and its ECO were rebuilt from synthesis
at eight flow threads, as in run release_01::

   make finish eco FLOW_THREADS=8

Table 1 gives the commits and what they changed.

.. table:: Table 1. Commits rebuilt

   =======  ================================================================
   Commit   Change
   =======  ================================================================
   22a2089  The layout tool's extraction option of the detailed-route and
            finishing stages moves into the tool layer; the flow scripts call
            extract_routed_parasitics.
   e9e2f65  Flow settings, libraries and constraints take a level (frozen
            values by default), synthesis reads the level settings, the
            crossing bound is a mode variable of 909 ps, and the GDS merge
            writes no dates (with the commits 1f260b3 to 5e5b875 before it).
   =======  ================================================================

2. Result
=========

The DEF and netlist of both levels are byte-identical to those of run
release_01 at both commits. Table 2 gives the SHA-256 sums, first 16 digits.

.. table:: Table 2. Sums against run release_01

   ======================  ================  ================  ================
   File                    release_01        22a2089           e9e2f65
   ======================  ================  ================  ================
   frozen dtmb_fec.def     f7688bf6a04cf2f9  f7688bf6a04cf2f9  f7688bf6a04cf2f9
   frozen dtmb_fec.v       a29d0ac1b88b1448  a29d0ac1b88b1448  a29d0ac1b88b1448
   frozen dtmb_fec.gds     c74ec0f8a21dbcbc  783d1bcb8d1d9f87  fb55e278c79c481b
   ECO dtmb_fec.def        41a1b2f30186730d  41a1b2f30186730d  41a1b2f30186730d
   ECO dtmb_fec.v          f91aa4cc4182e086  f91aa4cc4182e086  f91aa4cc4182e086
   ECO dtmb_fec.gds        2f96cbd1988bda2c  e7f8d67631934878  5433c608d7202e51
   ======================  ================  ================  ================

The GDS files differ from release_01's in the write dates alone. The GDS
merge wrote the time of writing into the header of the library and of every
structure, so no two builds gave the same bytes. scripts/gds_compare.py
compares two GDS files record by record with those dates masked::

   22a2089 frozen: gds_compare: PASS, 16267528 records equal, 289 of 289 dated headers differ in their dates only
   22a2089 ECO:    gds_compare: PASS, 16718786 records equal, 231 of 231 dated headers differ in their dates only
   e9e2f65 frozen: gds_compare: PASS, 16267528 records equal, 289 of 289 dated headers differ in their dates only
   e9e2f65 ECO:    gds_compare: PASS, 16718786 records equal, 231 of 231 dated headers differ in their dates only

Given the frozen GDS and the ECO GDS, which differ in their layout, the
script fails at the first differing record::

   gds_compare: FAIL, record 77818 at byte 996476 differs (types 0x0606 and 0x0606)

From e9e2f65 on the merge writes no dates, so a rebuild gives the same GDS
bytes (fb55e278c79c481b and 5433c608d7202e51 above), and later checks
compare the GDS sums directly.

3. Not checked here
===================

The sign-off command was not run on these rebuilds, because a database that
is byte-identical to release_01's gives release_01's verdicts. Commits after
e9e2f65 that touch files release 1.0 reads are checked by the release run of
release 1.1.
