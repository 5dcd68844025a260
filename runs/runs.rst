.. ---------------------------------------------------------------------------
.. runs.rst : table of the layout and sign-off runs
.. ---------------------------------------------------------------------------

====
Runs
====

Every run that decided something has a record in this folder. Table 1 lists
them in order. Slacks are at SS unless the column says otherwise, and a dash
marks a figure that the run did not reach.

.. table:: Table 1. Runs

   ========  ========  =====  =======  ==================  ========  ========  =========  ========  ===  ==========
   Run       Commit    LANES  Cells    Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
   ========  ========  =====  =======  ==================  ========  ========  =========  ========  ===  ==========
   place_01  09fcc90   64     98,482   detailed placement  0.0       0.0       24.1       0.0976    -    28,154
   place_02  ebdbd16   43     75,851   detailed placement  0.0       0.0       26.8       0.0972    -    25,643
   route_01  09fcc90+  64     105,791  global route        0.0       0.0       6.2 (FF)   0         16   28,771
   route_02  ebdbd16+  43     83,713   sign-off            100.6     0.0       6.8 (FF)   0         0    26,241
   route_03  b07252a   43     83,651   sign-off            129.9     0.0       1.9 (FF)   77 cells  0    26,263
   final_01  9dd690f   43     83,438   sign-off            103.0     0.0       4.1 (FF)   69 cells  0    26,172
   final_02  f0fbdab   43     83,438   sign-off (PASS)     103.0     0.0       4.1 (FF)   69 cells  0    26,172
   eco_01    9b85fcb+  43     89,620   sign-off            62.3      0.0       13.5 (FF)  0         0    27,028
   eco_02    13274ae   43     92,574   sign-off (PASS)     39.7      0.0       18.6 (FF)  0         0    27,172
   rel_01 F  762170a   43     83,438   release (PASS)      103.0     0.0       4.1 (FF)   69 cells  0    26,172
   rel_01 E  762170a   43     92,574   release (PASS)      39.7      0.0       18.6 (FF)  0         0    27,172
   grade_01  5e5b875   43     75,185   detailed placement  0.0       0.0       26.8       0.0977    -    25,626
   grade_01  5e5b875   43     86,373   finish (flow)       29.5      0.0       18.2 (FF)  81 cells  0    26,435
   grade_02  335e912   43     86,373   sign-off            44.9      0.0       17.3 (FF)  81 cells  0    26,435
   rel_02 F  ccb6c26   43     83,438   release (PASS)      103.0     0.0       4.1 (FF)   69 cells  0    26,172
   rel_02 E  ccb6c26   43     92,574   release (PASS)      39.7      0.0       18.6 (FF)  0         0    27,172
   rel_02 G  ccb6c26   43     86,373   release (PASS)      44.9      0.0       17.3 (FF)  81 cells  0    26,435
   compact1  5445eba   43     74,436   detailed placement  0.0       0.0       20.1       0.0981    -    25,632
   compact1  5445eba   43     84,225   finish (flow)       98.7      0.0       18.8 (FF)  55 cells  0    26,360
   compact2  77b4d68   43     84,225   sign-off (PASS)     94.5      0.0       18.6 (FF)  55 cells  0    26,360
   rel_03 F  77b4d68   43     83,438   release (PASS)      103.0     0.0       4.1 (FF)   69 cells  0    26,172
   rel_03 E  77b4d68   43     92,574   release (PASS)      39.7      0.0       18.6 (FF)  0         0    27,172
   rel_03 G  77b4d68   43     86,373   release (PASS)      44.9      0.0       17.3 (FF)  81 cells  0    26,435
   rel_03 C  77b4d68   43     84,225   release (PASS)      94.5      0.0       18.6 (FF)  55 cells  0    26,360
   eco2_1    644653c   43     92,802   routed (flow)       23.0      0.0       17.5 (FF)  0         0    27,197
   eco2_2a   644653c   43     92,802   sign-off (PASS)     39.5      0.0       15.4 (FF)  0         0    27,197
   eco2_2b   5d7d5d6   43     92,805   sign-off (PASS)     43.2      0.0       16.5 (FF)  0         0    27,198
   eco2_2    87b5457   43     92,805   sign-off (PASS)     39.8      0.0       16.0 (FF)  0         0    27,198
   rel_04 F  5c9c2f9   43     83,438   release (PASS)      103.0     0.0       4.1 (FF)   69 cells  0    26,172
   rel_04 E  5c9c2f9   43     92,574   release (PASS)      39.7      0.0       18.6 (FF)  0         0    27,172
   rel_04 G  5c9c2f9   43     86,373   release (PASS)      44.9      0.0       17.3 (FF)  81 cells  0    26,435
   rel_04 C  5c9c2f9   43     84,225   release (PASS)      94.5      0.0       18.6 (FF)  55 cells  0    26,360
   rel_04 I  5c9c2f9   43     92,805   release (PASS)      39.8      0.0       16.0 (FF)  0         0    27,198
   spares_1  2f69056   43     94,245   spare stage (flow)  31.8      0.0       17.9 (FF)  0         0    27,400
   spares_2  2f69056   43     94,245   sign-off (PASS)     39.5      0.0       16.0 (FF)  0         0    27,400
   rel_05 F  73aa269   43     83,438   release (PASS)      103.0     0.0       4.1 (FF)   69 cells  0    26,172
   rel_05 E  73aa269   43     92,574   release (PASS)      39.7      0.0       18.6 (FF)  0         0    27,172
   rel_05 G  73aa269   43     86,373   release (PASS)      44.9      0.0       17.3 (FF)  81 cells  0    26,435
   rel_05 C  73aa269   43     84,225   release (PASS)      94.5      0.0       18.6 (FF)  55 cells  0    26,360
   rel_05 I  73aa269   43     92,805   release (PASS)      39.8      0.0       16.0 (FF)  0         0    27,198
   rel_05 S  73aa269   43     94,245   release (PASS)      39.5      0.0       16.0 (FF)  0         0    27,400
   ready F   fd60c8b   43     83,438   sign-off (PASS)     103.0     0.0       4.1 (FF)   69 cells  0    26,172
   ready E   fd60c8b   43     92,574   sign-off (PASS)     39.7      0.0       18.6 (FF)  0         0    27,172
   ready G   d2d05b7   43     85,726   sign-off (PASS)     9.4       0.0       16.7 (FF)  127       0    26,424
   ready C   d2d05b7   43     85,402   sign-off (PASS)     70.5      0.0       18.4 (FF)  74 cells  0    26,430
   ready I   d2d05b7   43     92,982   sign-off (PASS)     39.5      0.0       15.6 (FF)  0         0    27,210
   ready S   d2d05b7   43     94,422   sign-off (PASS)     39.4      0.0       15.6 (FF)  0         0    27,412
   roots G   bbb7224   43     86,986   sign-off (PASS)     29.6      0.0       12.3 (FF)  114       0    26,548
   roots C   bbb7224   43     86,087   sign-off (PASS)     93.7      0.0       15.1 (FF)  15        0    26,525
   ========  ========  =====  =======  ==================  ========  ========  =========  ========  ===  ==========

Cells are the placed components (cells, taps and buffers, before fill).
Overflow is global placement's final overflow until a run reaches global
routing, and from then on the routing overflow, given for route_03 and
final_01 as the global-routing cells over capacity by one track in the
congestion report. DRC is the detailed router's
violation count. WNS is the flow's worst slack at placement and sign-off's
worst setup slack at SS for the routed runs, and hold is the worst hold slack
at the corner given. Area is the standard-cell area at placement and the
flow's design area, macros included, for the routed runs. A commit with a +
had the run's changes in its working tree, and they landed in the next
commit. The ECO runs start from the routed database of run final_01, and
their overflow is that of the ECO's global routes. rel_01 F and E are the
frozen and ECO levels of the release run release_01, from a clean checkout.
grade_01 and grade_02 are the 1.25 GHz grade at 800 ps on the updated kit.
The second grade_01 row gives the flow's own slack after the repair on
extracted wires, and grade_02 sign-off's figures for the same database.
rel_02 F, E and G are the three levels of the release run release_02 of
release 1.1, from a clean checkout.
compact1 and compact2 are the compact derivative's runs compact_01 (first
arrangement, placed, routed and repaired on extracted wires) and compact_02
(sign-off of that database, with the figures recorded), at 909 ps on the
updated kit in a die of 42,962 um2. The placed row's hold is the placement
estimate's at SS.
rel_03 F, E, G and C are the four levels of the release run release_03 of
release 1.2, from a clean checkout.
rel_04 F, E, G, C and I are the five levels of the release run release_04
of release 1.3, from a clean checkout (I the iteration-monitor ECO).
eco2_1 is the iteration-monitor ECO on the routed ECO database (run
eco2_01, try 8, the flow's slack on extracted wires), and eco2_2a, eco2_2b
and eco2_2 its three whole sign-offs (run eco2_02): the first two passed but
lost setup in shift mode on the reset paths, and the third is the level's
sign-off, with the figures recorded. Their overflow is the incremental
global route's after rerouting (8 gcells before).
spares_1 is the spare stage on release 1.3's routed database (run spares_01,
try 9, the flow's slack on extracted wires after the fill), and spares_2 its
sign-off (run spares_02), with the figures recorded. The stage routes only
the tie nets, in a scratch session, so its overflow is 0.
rel_05 F, E, G, C, I and S are the six levels of the release run release_05
of release 1.4, from a clean checkout beside the locked set (S the spare
cells).
ready F and E are release 1.0's databases signed off again with the present
shift constraints and their figures recorded. ready G, C, I and S are the
four levels with the ready-in-reset change and
scan_en timed in the shift mode (run ready_01), each signed off with its
figures recorded; I and C had passed every check with the release bars but
the record before. The overflow of G (127) and C (74) is the gcells over
capacity by one track in the congestion report, as for the other routed
runs. roots G and C are the grade and the derivative laid out again with
the clock roots beside their pins, clock buffers at row ends over an M5
strap pair and the pass-through held to its hop figures (run roots_01),
each signed off with its figures recorded; their overflow is counted in the
same way.
regions_01 (region measures of the released layouts), rebuild_01 to
rebuild_04 (released levels rebuilt byte for byte after
shared changes), handoff_02 to handoff_04 (the grade's, the derivative's
and the iteration-monitor ECO's hand-off views) reached no new layout and
have records without rows.
