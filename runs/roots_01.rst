.. ---------------------------------------------------------------------------
.. roots_01.rst : clock roots, pass-through hop and IR drop of two layouts
.. ---------------------------------------------------------------------------

====================================================================
Run roots_01: clock roots, pass-through hop, grade and derivative
====================================================================

1. Cause and fix
================

The derivative's layout of run ready_01 put the clk_core root buffer
72.8 um of wire from its pin. A Liberty view models that wire only as pin
capacitance, so every clk_core arc of the derivative's views missed the
layout by 5.8 to 8.2 ps, against handoff_arcs' 3 ps. The tree builder sets a
root buffer where the tree's first branches start, and nothing in the flow
held it to the pin. flow/clock_tree.tcl now moves each root buffer into the
row nearest its pin when the level sets clock_root_distance (10 um for the
grade and the derivative) and stops when legalizing leaves one further
away. Release 1.0's trees are not touched: the frozen clock-tree stage was
run again and its database is byte for byte the old one (94383a67).

The same layout lost 97.5 ps of pass-through output margin (242.8 ps):
repair had left two HB1xp67 cells on the path from u_pass_pipe.stage2[158]
to pass_out[158], the second as the port buffer with 196 ps of slew at the
pin. Nothing in the flow held the pass-through to the hop figures that the
integration notes give the chip, because the flow timed it only against
the 650 ps edge budget. The grade's and the derivative's flow constraints
now give each edge 225 ps inside the block (so that a hop leaves the top at
least 775 ps), pass_out 60 ps of hold beyond the interface's (the hop's
clk_fab lateness) and a slew of at most 100 ps at SS. check_passthrough
now computes the hop and the lateness on a routed layout and fails below
the figures that the Makefile gives for the level, those of the
integration notes.

The first layouts with these changes (pass 1 below) met both, but dropped
more static IR than any earlier layout of the two levels. Each worst point
was a large clock buffer at a row end beside a macro or the core's east
edge, such as clkbuf_0__2148_ at (119.23, 97.47) um: the row ends 5 um past
the last M5 strap, and the buffer's current runs along the 0.018 um M1 and
M2 rails. clock_tree.tcl now moves each clock buffer that stands more than
half a strap pitch (2.7 um) from a strap onto a VDD and VSS strap pair in
its row, where the level sets clock_buffers_on_straps.

2. Layouts
==========

``make compact`` and ``make grade`` (8 and 6 threads) built each layout in
about four minutes. Table 1 lists the tries, judged on the flow's finish
report and check_passthrough before any sign-off.

.. table:: Table 1. Layout tries

   ======  ====================================  ===================================================
   Try     Change                                Result
   ======  ====================================  ===================================================
   0       roots at the pins, 225 ps per edge    roots 3.0 to 3.9 um from the pins; hop 889.8 /
                                                 896.9 ps but lateness 56.0 / 52.7 ps (derivative /
                                                 grade), below 77.1 and 79.7
   1       and 60 ps more hold on pass_out       hop 783.7 / 807.0 ps, lateness 96.5 / 85.8 ps;
                                                 signed off (pass 1), IR 1.64 / 1.56 % and
                                                 1.49 / 1.60 %
   2       and M5 straps at 2.7 um               derivative's pass_out 31.2 ps over the flow budget:
                                                 the bus runs over the PM column on M5; not signed
                                                 off
   3       1 and every clock buffer over a       966 of 976 buffers moved; derivative's pass_out
           strap pair                            28.4 ps over, port buffer HB1xp67 with 239 ps of
                                                 slew; not signed off
   4       1, buffers at row ends over a pair,   43 and 21 buffers moved; hop 784.4 / 781.2 ps,
           pass_out within 100 ps                lateness 89.7 / 93.5 ps; signed off (delivered)
   ======  ====================================  ===================================================

Try 4 is commit bbb7224. Its root buffers stand 3.0, 3.1 and 7.8 um from
clk_core, clk_fab and clk_reg in the derivative and 3.0, 3.1 and 3.9 um in
the grade. Its flows end 1.6 ps (derivative) and 13.2 ps (grade) over their
own 225 ps output budget, which check_passthrough does not see, since the
hops measured 784.4 and 781.2 ps. Sums: derivative DEF 9f037371, netlist
e6324829, GDS 53a396f1; grade DEF 81b00974, netlist ead1b6aa, GDS
5a3b558c.

.. image:: pictures/roots_01_compact_routed.png
   :width: 480

The picture is the derivative as built (build/compact/final);
pictures/roots_01_grade_routed.png shows the grade.

3. Checks of the flow
=====================

check_passthrough on the derivative's DEF of run ready_01 fails::

   hop  ss  setup    684.6 ps left to the top (notes: 775.0)
   hop  ff  hold      76.7 ps of clk_fab lateness (notes: 77.1)
   check_passthrough: FAIL, 2 faults

On the delivered layouts and on the frozen design, the kit-update ECO, the
iteration-monitor ECO and the spare database it passes (Table 2). The
clock-tree stage with clock_root_distance at 1.0 um stopped with
``clkbuf_0_clk_core stands 3.044 um from its pin, over 1.0 um``.

.. table:: Table 2. Hop figures of check_passthrough (ps)

   =================  ===========  ======  ========
   Level              Layout       Hop     Lateness
   =================  ===========  ======  ========
   dtmb_fec           final_02     787.7   66.9
   dtmb_fec_eco       eco_02       757.2   75.8
   dtmb_fec_eco2      ready_01     757.2   75.8
   dtmb_fec_spares    ready_01     757.2   75.7
   dtmb_fec_compact   ready_01     684.6   76.7
   dtmb_fec_compact   roots_01     784.4   89.7
   dtmb_fec_1g25      ready_01     780.9   74.1
   dtmb_fec_1g25      roots_01     781.2   93.5
   =================  ===========  ======  ========

The hand-off views of both levels were built again (``make LEVEL=...
handoff handoff_arcs_all``). The derivative's agree within 1.06, 0.96 and
0.97 ps at SS, TT and FF (ready_01: 8 faults at each corner), and the
grade's within 1.61, 1.42 and 1.30 ps (ready_01: 2.33, 2.30, 2.13 ps).

4. Sign-off
===========

Both levels were signed off with --record (signoff 1.6d, -j 6, side by side,
with their own checks), once for pass 1 and once for try 4. The first
sign-off of try 4's derivative was stopped by the kernel's out-of-memory
killer in its first minutes, with the hand-off views built beside both
runs, and was run again::

   SIGNOFF PASS dtmb_fec_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dtmb_fec_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The runs took 37 and 40 minutes with the own checks, every one of which
passed. The longest checks were mutants (1,991 and 2,172 s), drc (1,838 and
2,055 s) and the timing group (1,595 and 1,782 s). Table 3 gives the
figures beside run ready_01 and pass 1.

.. table:: Table 3. Sign-off figures (ps unless given)

   ==========================  ==============  ==============  ==============  ==============  ==============  ==============
   Figure                      Compact         Compact         Compact         Grade           Grade           Grade
                               ready_01        pass 1          roots_01        ready_01        pass 1          roots_01
   ==========================  ==============  ==============  ==============  ==============  ==============  ==============
   setup, func, SS             +70.5           +86.4           +93.7           +9.4            +26.3           +29.6
   hold, func, FF              +18.4           +16.7           +15.1           +16.7           +16.4           +12.3
   IR drop VDD / VSS (%)       1.21 / 1.42     1.64 / 1.56     1.02 / 1.37     1.33 / 1.52     1.49 / 1.60     1.27 / 1.41
   power, TT (mW)              114.7           114.7           115.1           129.6           129.5           130.4
   standard cells              79,567          79,432          80,252          78,435          79,553          79,695
   clk_core latency SS / skew  -               328.7 / 22.1    314.9 / 16.9    -               288.4 / 15.7    320.2 / 8.0
   clk_fab latency SS          -               196.3           215.9           -               200.7           194.1
   scan_en setup SS / hold FF  +4,968 / +42.1  +4,695 / +32.9  +4,666 / +27.3  +4,406 / +48.2  +4,383 / +46.0  +4,826 / +28.0
   ==========================  ==============  ==============  ==============  ==============  ==============  ==============

The grade's worst setup path now runs from llr_data[62] into the ingest
(+29.6 ps, LLR input class), and ts_tready keeps +78.2 ps. Its worst hold
at FF is a scan step between two pass-through registers (+12.3 ps). The
derivative's LLR inputs keep +129.4 ps and ts_tready +93.7 ps. The path
classes were run on the hand-off SPEF of each level.

5. IR drop
==========

Sign-off's static analysis gives:

   ==========  ====================  =================================================================
   Level       Rail                  Worst point
   ==========  ====================  =================================================================
   compact     VDD 1.02 % (7.15 mV)  macro PM1 at (26.56, 88.51) um
   compact     VSS 1.37 % (9.57 mV)  u_pass_pipe.stage1[145] at (26.41, 10.26) um
   grade       VDD 1.27 % (8.92 mV)  rebuffer11515 at (57.56, 132.57) um
   grade       VSS 1.41 % (9.87 mV)  u_decoder.u_posterior.memory_write_data[51] at (58.13, 18.36) um
   ==========  ====================  =================================================================

No clock buffer is a worst point any more. The grade drops less than its
earlier layout (grade_02: 1.39 / 1.51 %), and so does the derivative on VDD
(compact_02: 1.22 %). The derivative's VSS drop is 0.03 % over compact_02's
1.34 %, at the first pass-through stage beside the south edge, so the share
that the integration notes give the chip is 1.63 % instead of 1.66 %. This
is listed as a miss.

6. Not checked
==============

- No release run was made, so the levels are not signed off with the
  release bars.
- CI (.ci/run) ran on a clean clone of commit 34af1bf with an empty build
  folder and an empty HOME, alone on the machine at 8 threads: 26 passed,
  0 failed in 8 minutes 22 seconds. It does not lay out the grade or the
  derivative.
- The flows' own pass-through budget is missed by 1.6 and 13.2 ps at the
  flow's extraction. Only the sign-off extraction is judged, by
  check_passthrough.
