.. ---------------------------------------------------------------------------
.. regions_01_measures.rst : region measures of the released layouts
.. ---------------------------------------------------------------------------

==========================================================
Run regions_01: region measures of release 1.0's floorplan
==========================================================

1. Run
======

Before the compact derivative's floorplan was written, the cell area, the
cell density and the routing demand of each region of release 1.0's
floorplan were measured on the routed databases of the ECO (run eco_02) and
of the grade (run grade_02), both from the release run release_02, with
scripts/region_usage.py (commit 0a04003)::

   python3 scripts/region_usage.py build/eco/final/dtmb_fec.def \
       --congestion build/flow/reports/congestion.rpt build/eco/reports/eco_congestion.rpt ...
   python3 scripts/region_usage.py build/1g25/final/dtmb_fec.def \
       --segments grade_segments.txt --congestion build/1g25/reports/congestion.rpt ...

Each took under a minute. The regions are the ingest strip, the PM column
with its corridor, the rotator and lane array (and its first 10 um beside the
PM pins), the CM columns with their channel, the CM to HD gap, the HD column,
the output region, and the rows north and south of the CM and HD columns,
in die coordinates from the macro places of release 1.0.

The flow's global-route database cannot be read by plain OpenROAD (its
schema is newer), and the congestion heatmap cannot be dumped in batch mode.
The grade's final placement was therefore routed again by OpenROAD's global
router from its DEF with the wires taken out, with the flow's layers and
track reserve but without the SDC, and the written route segments were
measured against the full track capacity (99 s). That route ended with no
gcell over capacity, where the flow's own first route of the grade had 81,
so its per-layer figures are indicative. The gcells over capacity by region
come from the flow's own congestion reports.

2. Result
=========

The specification's Table 22 (section 17.3) gives the figures. The reading
that set the derivative's widths:

* The ingest strip (19.9 um) is 14 % dense. The global route's M3 at 23 %
  sets a floor of about 7.8 um.
* The CM channel (12.2 um) has no rows and at most 15 % demand. It could
  narrow to about 3 um if the east CM column's M4 pins keep room to escape.
* The CM to HD gap (20.0 um) and the output region (20.4 um) are 23 % to
  29 % dense, with floors of about 8.2 um and 8.4 um.
* These four give about 45.2 um against the 47.1 um needed, so the register
  file and part of the output stage move into the rows north and south of
  the CM and HD columns, which are 4 % dense.
* The PM corridor holds 58 to 64 of every first route's gcells over
  capacity, and the first 10 um of the lane array runs at 60 % density with
  M5 at 62 to 63 %. The lane array needs 59 um to 63 um even at 70 %
  density, so both keep their widths.
* Routed cell area (12,309 um2 in the ECO, 11,571 um2 in the grade) is above
  the 10,068 um2 behind the starting utilization, so a compact core of
  41,185 um2 ends near 65 %.

The derivative's arrangement (run compact_01) took 12.1 um from the ingest
strip, 5.6 um from the channel, 19.0 um from the gap by standing the HD
column against the back of the east CM column, and 10.4 um from the output
region.

3. Not measured
===============

Macro obstructions and the power straps were not subtracted from the track
capacity, and vias, M1 and non-default wire widths were not counted. The
flow's own global-route usage by layer was not measured, for the reason
above. Demand is averaged over each region, so a local peak shows only in
the 10 um strip and the gcell counts.
