.. ---------------------------------------------------------------------------
.. place_01_64_lanes.rst : first placement at 64 lanes
.. ---------------------------------------------------------------------------

==============================
Run place_01: 64 lanes, placed
==============================

1. Run
======

The first whole run of the flow from synthesis through detailed placement,
at LANES = 64, was made with ``make place picture FLOW_THREADS=8`` on commit
09fcc90. Synthesis, floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement took 2 min 21 s together.

2. Result
=========

Synthesis gave 82,766 cells, of which the lane array holds 51,543, about
805 a lane, against 24,000 for the whole array in the plan's estimate.
Table 1 gives the cells by unit from the synthesis report.

.. table:: Table 1. Cells by unit after synthesis at 64 lanes

   ======================  =======
   Unit                    Cells
   ======================  =======
   Lane array              51,543
   Layer scheduler          5,126
   Output stage             4,797
   Rotator                  4,511
   Posterior memory         3,922
   Check memory             3,354
   BCH syndrome             2,487
   Register file            1,763
   BCH logarithm            1,685
   Ingest                     946
   Pass-through               864
   Other                    1,768
   Total                   82,766
   ======================  =======

Placement met timing at SS with scan flip-flops, clock gates, 5% OCV and
25 ps of uncertainty on ideal clocks. Repair resized 23,423 cells and
inserted 1,635 buffers. The worst clk_core path runs from the schedule
generator's entry register through the scheduler's head update
(750 ps of arrival against 884 ps required)::

   wns max 0.0
   tns max 0.0
   Design area 28154 um^2 50% utilization.
   [INFO GPL-1019] Final overflow: 0.0976

.. table:: Table 2. Placed figures at SS

   ===================  ==============
   Figure               place_01
   ===================  ==============
   Placed components    98,482
   Scan flip-flops      21,172
   Worst setup slack    0.0 ps
   Total negative       0.0 ps
   Worst hold slack     24.1 ps
   Cell area            28,154 um2
   Core                 240.2 x 235.4 um
   ===================  ==============

.. figure:: pictures/place_01_64_lanes.png

   Placed layout at 64 lanes. The posterior macros stand west of centre, the
   check-memory columns and the hard-decision column east of the lanes.

3. Decision
===========

The plan sets LANES to the value, among those that meet the throughput and
fit the check memory, whose cell count is nearest 50,000. At 64 lanes the
count is 82,766. Since the lane array scales with LANES and the rest of the
block does not, 43 lanes are expected to give about
82,766 - 51,543 x 21 / 64 = 65,900 cells, nearer 50,000, and the cycle
budget at 43 lanes (42,600 cycles per codeword at the cap) is within 50,000.
LANES is therefore set to 43, and run place_02 measures it.

4. Not checked
==============

Timing here uses ideal clocks and estimated parasitics. The scan-chain
check of the floorplan script failed on this database, because repair had
buffered the chains and the script did not follow buffers.
