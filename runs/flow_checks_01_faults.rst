.. ---------------------------------------------------------------------------
.. flow_checks_01_faults.rst : flow checks seen failing on planted faults
.. ---------------------------------------------------------------------------

===============================================
Run flow_checks_01: planted faults in CI's flow
===============================================

1. Run
======

CI runs the flow through detailed placement, which must stop on a constraint
that matches nothing, an unconstrained endpoint, an illegal macro or an
unconnected supply. Each of the four was planted in its own copy of commit
d729921, with a copy of a clean build of that commit, and ``make place
FLOW_THREADS=2`` was run in each. The clean build passed every stage.

2. Result
=========

Every fault stopped the flow with a failing exit status at the first stage
that reads the faulty input. Table 1 gives the faults and the lines seen.

.. table:: Table 1. Planted faults

   ===========================  ============================================  ==============  =============================================
   Fault                        Planted as                                    Stage stopped   Seen
   ===========================  ============================================  ==============  =============================================
   constraint matching nothing  set_false_path to a pin that does not exist   floorplan       pin not found, run ended at the SDC line
   unconstrained endpoint       output delays of pass_out removed             global_place    288 outputs without delay, run ended
   illegal macro                CM0 column moved over the PM column           floorplan       macro overlap, placement of CM0 refused
   unconnected supply           one cell's VDD pin taken off its net          scan_stitch     "supply pin _2384_/VDD is not on its net",
                                                                                              "stage checks failed: 1 faults"
   ===========================  ============================================  ==============  =============================================

The tool's lines from these runs are kept with the tool notes in
tools/log_excerpts/flow_faults.txt.

The first three are stopped by the layout tool itself, which runs in a mode
that ends the run at any error. The fourth is stopped by the project's stage
check (flow/stage_checks.tcl), which also covers macros outside the core or
off the site grid and macros that overlap after placement.

3. Not checked
==============

The faults were planted by hand in scratch copies, and no fault is part of
CI. The stage check's own macro tests (outside the core, off the grid) were
not planted separately, because the macro placement command refuses such a
macro first.
