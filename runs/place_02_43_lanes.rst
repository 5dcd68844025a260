.. ---------------------------------------------------------------------------
.. place_02_43_lanes.rst : placement at 43 lanes on the new outline
.. ---------------------------------------------------------------------------

=======================================
Run place_02: 43 lanes, new outline
=======================================

1. Run
======

LANES was set to 43 in dtmb_fec_pkg and the schedule ROM was written again
by ``model/schedule.py``. The model's schedule check passes at 43 lanes with
no hazard stall, at 2,820, 2,779 and 2,743 cycles per iteration for rates
0.4, 0.6 and 0.8, and the check memory holds 210, 207 and 132 words of 256.
The test cases do not depend on LANES, and ``model/make_cases.py`` wrote them
again unchanged. The flow ran with ``make synth`` and then ``make place
picture``, both with ``FLOW=build/flow_rtl FLOW_THREADS=4``, on the working
tree of commit 09fcc90 with the changes of this run. Synthesis took 26 s and
the layout stages through detailed placement 1 min 35 s. A second run of the
layout stages, after later changes to the shared library and stage-check
scripts, gave the same slacks, area and component count.

The outline was set again from the synthesis at 48 % utilization. The PM
column keeps its height, so the core lost 17.3 um of height, which came out
of the rows south and north of the PM column, and 4.3 um of width, which came
out of the lane array's region.

2. Result
=========

Synthesis gave 61,047 cells, of which the lane array holds 28,121 (21,751 in
the 43 lanes, about 506 a lane, and 6,370 in the shared controls and the
bypass registers of the 84 positions that no lane serves). No logic without a
function was found in the lane array, and none was removed. Table 1 gives the
cells by unit.

.. table:: Table 1. Cells by unit after synthesis

   ======================  ==========  ==========
   Unit                    64 lanes    43 lanes
   ======================  ==========  ==========
   Lane array              51,543      28,121
   Rotator                  4,511       5,503
   Layer scheduler          5,126       4,948
   Output stage             4,797       4,883
   Posterior memory         3,922       3,619
   Check memory             3,354       3,403
   BCH syndrome             2,487       2,624
   Register file            1,763       1,778
   BCH logarithm            1,685       1,712
   Ingest                     946         968
   Pass-through               864         864
   Other                    1,768       2,624
   Total                   82,766      61,047
   ======================  ==========  ==========

Placement met every setup and hold check at SS with scan flip-flops, clock
gates, 5 % OCV and 25 ps of uncertainty on ideal clocks. The floorplan
check passed (48.0 % at the start, 49.8 % placed, six clk_core chains of
2,875 to 2,877 flip-flops). The worst setup path comes from rst_core_n
through the scan-mode bypass of the reset synchronizer into the ingest,
which the flow times because it leaves scan_mode free::

   wns max 0.0
   tns max 0.0
   Design area 25643 um^2 50% utilization.
   Startpoint: rst_core_n (input port)
   Endpoint: u_ingest.codeword_channel[0]$_DFFE_PP_
                                 38.2   slack (MET)

The worst clk_core path runs from the schedule generator's entry register to
the scheduler's head register (763.8 ps of arrival against 843.5 ps
required, 79.7 ps of slack). Registers that drive more than 100 loads across
the rotator and the lanes in the synthesized netlist were timed separately on
the placed database. Table 2 gives the worst slack from each of them.

.. table:: Table 2. Worst placed slack from wide-fanout registers

   ====================================  ===========  ============
   Register                              Loads        Slack (ps)
   ====================================  ===========  ============
   rotator amount_low (stage 3)          1,804-2,400  115.7
   edge_select[3] (lane edge signs)      44           142.1
   rotation_amount (stage 2)             1,781-2,241  183.7
   first[6]                              218          237.5
   sweep_a[6]                            294          263.5
   staged_clear                          1,341        279.1
   ====================================  ===========  ============

Every one of them keeps more than 100 ps after its buffer tree, so none was
duplicated. At 43 lanes edge_select[3] drives 44 loads, not the 126 of
64 lanes. Table 3 compares the placed figures with those of run place_01.

.. table:: Table 3. Placed figures at SS

   ===================  ================  ================
   Figure               place_01          place_02
   ===================  ================  ================
   LANES                64                43
   Synthesis cells      82,766            61,047
   Placed components    98,482            75,851
   Scan flip-flops      21,172            17,888
   Worst setup slack    0.0 ps            0.0 ps (38.2 ps)
   Total negative       0.0 ps            0.0 ps
   Worst hold slack     24.1 ps           26.8 ps
   Overflow             0.0976            0.0972
   Cell area            28,154 um2        25,643 um2
   Core                 240.2 x 235.4 um  235.9 x 218.2 um
   ===================  ================  ================

.. figure:: pictures/place_02_43_lanes.png

   Placed layout at 43 lanes on the outline of 235.9 um x 218.2 um.

3. Testbench
============

``signoff run signoff/dtmb_fec.toml --only lock,design,bench`` passed all
eleven runs at 43 lanes, with 33,942 cycles per codeword in the workload
run. The eleven runs took 39.97 s of simulation against the limit of 40 s.
The two rotate functions of the rotator and the BCH unit looped over every
element with a modulo, and now take one shift of the doubled word. Synthesis
gives the same netlist, byte for byte, and the simulation time fell to
18.45 s.

.. table:: Table 4. Testbench at 43 lanes

   ===========================  ===========  ===========
   Figure                       Before       After
   ===========================  ===========  ===========
   Runs passed                  11 of 11     11 of 11
   Cycles per codeword          33,942       33,942
   Simulation time              39.97 s      18.45 s
   ===========================  ===========  ===========

4. Not checked
==============

Timing here uses ideal clocks, estimated parasitics and SS alone, and no
route or DRC was run. The equivalence proof of the netlist was not run. The
simulation times were taken on a shared machine, and the second ran beside
the layout flow.
