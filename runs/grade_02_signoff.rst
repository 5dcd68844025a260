.. ---------------------------------------------------------------------------
.. grade_02_signoff.rst : sign-off of the 1.25 GHz grade
.. ---------------------------------------------------------------------------

============================================
Run grade_02: sign-off of the 1.25 GHz grade
============================================

1. Run
======

The sign-off command ran every check on the grade's routed database of run
grade_01, with the configuration of commit 335e912, and the own checks ran on
the same database (check_layout and check_scan after the chain tracers of
commit ace7f37)::

   signoff run signoff/dtmb_fec_1g25.toml -D flow=build/1g25_trial1 -j 6
   make LEVEL=1g25 CHECK_ON=routed check_layout check_scan check_reset \
        check_slvt check_passthrough check_banned

Every check passed but record, which failed only because runs/signoff.csv
had no row for the grade yet::

   PASS  slack        35 of 35 items passed, 1618 s
   PASS  ir           2 of 2 items passed, 2642 s
   PASS  routing      6 of 6 items passed, 4096 s
   PASS  drc          3 of 3 items passed, 4247 s
   PASS  sdc          24 of 24 items passed, 4527 s
   record run error runs/signoff.csv has no row for dtmb_fec_1g25: run once with --record, and commit it
   SIGNOFF FAIL dtmb_fec_1g25 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A second run on the pinned build of the same commit (build/1g25, whose DEF
and netlist are byte-identical to those of build/1g25_trial1) took the
checks that give the recorded figures and wrote the grade's 14 rows into
runs/signoff.csv (commit ccb6c26)::

   signoff run signoff/dtmb_fec_1g25.toml --only lock,design,bench,size,placement,routing,power,
     parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,goals,record --record -j 8
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL dtmb_fec_1g25 (not signed off): 16 passed; not applicable: record; not run: ...

Its figures equal those of the first run. The grade is signed off by the
release run of release 1.1 (runs/release_02.rst).

2. Results against release 1.0
==============================

Table 1 gives the sign-off figures beside those of release 1.0's ECO
database (run eco_02), which the grade replaces in the chip.

.. table:: Table 1. Sign-off figures, grade against run eco_02

   ===============================  =================  =================
   Figure                           eco_02 (909 ps)    grade_02 (800 ps)
   ===============================  =================  =================
   Setup / hold, func SS (ps)       +39.7 / +47.6      +44.9 / +47.0
   Setup / hold, func TT (ps)       +182.2 / +30.1     +138.5 / +28.5
   Setup / hold, func FF (ps)       +255.4 / +18.6     +184.2 / +17.3
   Setup / hold, shift SS (ps)      +116.8 / +47.6     +165.7 / +47.0
   Setup / hold, shift FF (ps)      +512.3 / +18.6     +447.8 / +17.3
   Cells after synthesis            61,047             61,050
   Standard cells, routed           85,283             79,082
   SLVT share, routed               0.0 %              3.5 %
   Cell area (um2)                  12,308.8           11,571.4
   Wire length (um)                 882,931            871,500
   IR drop VDD / VSS                1.52 / 1.45 %      1.39 / 1.51 %
   Power at the workload, TT        114.6 mW           129.3 mW
   Clock latency clk_core, SS       306.9 ps           332.2 ps
   Port skew (all clocks), SS       11.7 ps            18.0 ps
   DRC markers, router violations   0, 0               0, 0
   Banned cells, netlist / GDS      0 / 0              0 / 0
   Cycles per codeword              33,942             33,941
   Mutants caught                   90 %               90 %
   ===============================  =================  =================

The frozen check found the ports, pins, pin order and outline of release
1.0's ECO database unchanged. Its cell counts (19,352 added, 25,553 removed,
28,986 resized, 59,724 moved, 98,099 nets routed again) only say that the
grade is a new layout, which is intended. The workload took 33,941 cycles per
codeword against 33,942 at 909 ps, because the bench counts whole cycles of
the period it runs. Both are the same RTL.

Table 2 gives the worst slack by path class at SS from
scripts/path_classes.tcl on sign-off's SS parasitics, for both databases with
their own constraints. Every port path of the LLR and stream interfaces keeps
109 ps less inside the block than in release 1.0, and still meets its budget.

.. table:: Table 2. Worst setup slack at SS by path class (ps)

   ======================  ======  ========
   Class                   eco_02  grade_02
   ======================  ======  ========
   layer scheduler         +55.5   +49.1
   BCH log                 +50.6   +71.9
   output stage            +39.7   +47.5
   from ts_tready          +39.7   +47.5
   to stream outputs       +220.0  +123.6
   from LLR inputs         +118.9  +44.9
   to llr_ready            +183.9  +169.6
   rotator and lane array  +81.5   +59.6
   from macro outputs      +136.9  +139.7
   to macro inputs         +158.8  +125.1
   ======================  ======  ========

At FF the worst hold by class was +23.7 ps from the LLR inputs, +37.7 ps
from ts_tready, +63.7 ps to the stream outputs and +101.8 ps to llr_ready
(eco_02: +24.2, +29.2, +63.2 and +146.9 ps).

3. Worst paths
==============

The three worst setup paths at SS are port paths:

* llr_channel[0] to u_ingest.ready_q, +44.9 ps. The input arrives 360 ps
  after the mean clock arrival (reference pin at 359.1 ps). The largest
  stages are the XOR2x2 of the channel compare (71.6 ps), the input buffer
  (48.3 ps) and a hold buffer HB1xp67 (38.7 ps) that hold repair put before
  the register, because the input's earliest arrival is 0 ps.
* ts_tready to u_output.ts_tdata[103], +47.5 ps, and to ts_tdata[101],
  +47.7 ps. The enable fans out through an SLVT OA21x2 (46.9 ps) and two
  SLVT buffer stages of 12 and 28 loads (20.9 and 28.2 ps) to the data
  registers. A hold buffer at the port adds 37.4 ps.

The worst hold path at FF, +17.3 ps, runs from
u_decoder.u_check.memory_address[2] to the scan input of
u_decoder.u_lanes.g_lane[20].u_lane.signs[20], a step of a scan chain. The
launch clock arrives 33.0 ps before the capture clock (188.8 against
221.8 ps), and a single HB1xp67 (17.8 ps) holds the path.

The flow's repair on its own extraction kept 16 ps of hold margin and ended
at +18.2 ps at FF. Sign-off's extraction gave +17.3 ps, so 0.9 ps of the
margin was spent between the two, and the worst path keeps 17.3 ps. The
flow's last setup figure at SS (+29.5 ps) was 15.4 ps below sign-off's.

4. Own checks
=============

Table 3 gives the own checks on the routed database.

.. table:: Table 3. Own checks

   =================  ======  =====================================================
   Check              Result  Figures
   =================  ======  =====================================================
   check_layout       PASS    outline, 48.2 % at the start, 51.4 % placed, pins,
                              macros, layers, 8 chains with all 17,888 flip-flops
   check_scan         PASS    256 bits through each of the 8 chains, none wrong
   check_reset        PASS    RTL and netlist, no control output unknown after
                              reset
   check_slvt         PASS    2,741 SLVT of 79,082 cells, 3.5 % (limit 32 %)
   check_passthrough  PASS    setup at SS in +359.6 ps, out +260.7 ps; hold at FF
                              in +21.9 ps, out +57.8 ps (650 ps each way)
   check_banned       PASS    0 banned cells in the netlist, 0 placed or defined
                              in the GDS (303 structures)
   =================  ======  =====================================================

5. SLVT
=======

SLVT cells are 3.5 % of the routed cells, far under the 32 % share.
Synthesis and repair chose them by slack, so they sit on the classes that
were closest to the period. Table 4 gives the units with the most SLVT
cells in the routed netlist. The 1,107 at the top level are buffers that
repair added, without a unit's name.

.. table:: Table 4. SLVT cells by unit, routed

   =====================  ====  ======
   Unit                   SLVT  Cells
   =====================  ====  ======
   (top level)            1107  19,830
   u_decoder.u_scheduler  496   5,033
   u_decoder.u_lanes      476   28,659
   u_output               244   4,639
   u_reg_file             219   1,506
   u_bch_log              88    1,728
   other units            111   17,687
   =====================  ====  ======

No flip-flop, latch or clock gate is SLVT, and the clock trees are LVT.

6. Not checked
==============

The SRAM macros have typical views only, so timing at their pins, their power
(76.9 mW of the 129.3 mW, at 3.41 and 4.55 mW for IR) and the IR drop are
estimates. The DRC deck ran on the sign-off command's sample of the die's
windows, and ASAP7 has no antenna rules.
