.. ---------------------------------------------------------------------------
.. eco2_01_insertion.rst : iteration-monitor ECO stage, first runs
.. ---------------------------------------------------------------------------

====================================================
Run eco2_01: iteration-monitor ECO stage, first runs
====================================================

1. Run
======

The iteration-monitor ECO starts from the routed database of the kit-update
ECO (build/eco/final, DEF 41a1b2f3, equal to release run release_03's). Its
stages were written and run one after another at 8 threads, each from the
database that the one before saved::

   make eco2 eco2_equivalence FLOW_THREADS=8

Synthesis of the patched RTL with release 1.0's settings and constraints
on the updated kit gave 61,072 cells and 17,930 registers (release 1.0:
61,047 and 17,894), 36 registers more: the 32 ITER_MONITOR bits and the
four done_iterations bits that the frozen netlist had lost because nothing
read them. eco/eco2_cones.py listed the cones of 68 changed registers (the
36 new ones and the 32 read-data registers of the register file): 554
cells fed by 421 register, macro and port outputs. The insertion stage
copied them in, and 362 cells of the old read multiplexer were then left
without a load and removed. The first run of each stage decided something,
and Table 1 lists what was seen and changed.

.. table:: Table 1. Runs of the ECO stages

   ====  ====================================  ===================================  ==========================================
   Try   Stage and setting                     Seen                                 Change
   ====  ====================================  ===================================  ==========================================
   1     insertion, no repair                  setup at SS -175.0 ps on placed      repair the new cells on placed wires
                                               wires at 16 read-data registers
                                               (sample_word to read_data through
                                               the new multiplexer)
   2     setup repair as the flow runs it      +39.9 ps, but 7,184 cells resized    rejected: the change must leave the start
                                               and 18 moved across the block, and   database's cells as they are
                                               7,396 nets to route again; before
                                               detailed routing the repair sizes
                                               every cell together
   3     repair limited to a few cells of      nothing changed, -175.0 ps stayed    rejected
         the failing paths, no cell moves
   4     every start cell dont-touch and       new cells alone sized, +24.0 ps;     kept (eco2_netlist.tcl: mark_base_cells,
         locked during the repair              0 start cells resized or moved,      hold_base_cells)
                                               1,047 nets to route again
   5     detailed routing of the changed       0 markers; -13.0 ps at SS on the     repair on extracted wires
         nets                                  extracted wires, 6 read-data ends
   6     hold repair as the flow runs it       0 ends under 16 ps, yet 842 ends     -hold_missed_only: only ends under the
                                               padded with 807 buffers across the   margin are padded; then 0 buffers, 6 new
                                               block (pass-through, scan inputs)    cells resized, 8 nets routed again
   7     sign-off, partial (no bench)          frozen, equiv, slack, lvs passed;    new cells take the database's escaped
                                               parasitics failed on 104 nets and    form of flattened names; port sources
                                               ir stopped, because the new          taken past their input buffers
                                               registers' names held raw brackets,
                                               which the DEF reads as bus bits;
                                               electrical failed, rst_core_n and
                                               rst_reg_n met the copied reset
                                               multiplexer unbuffered
   8     setup margin 10 ps on extracted       +10.0 ps in the flow, at five        20 ps margin; +23.0 ps, 13 new cells
         wires                                 read-data ends from sample_word      resized, 10 nets routed again
   9     whole sign-off (run eco2_02, first)   SIGNOFF PASS, but shift-mode setup   every input port that a cone reads gets
                                               at SS lost 28.9 ps on rst_core_n to  a buffer of its own (eco2_port_buffer),
                                               the BCH accumulators: the copied     and the existing input buffers take no
                                               reset multiplexer loaded the reset   new load
                                               port's buffer, which also drives
                                               every register's reset bypass
   ====  ====================================  ===================================  ==========================================

2. Result
=========

With the port buffers (try 9) the stages took about 4 minutes together:
insertion 2, routing and repair 1, finishing 1 and the GDS merge 0.5. The
routed repair then had nothing left to do: no cell changed and no net was
routed again. The flow's own timing at the end (eco_finish on its extracted
wires)::

   eco_finish: SS     setup        31.8          0.0        0
   eco_finish: SS     hold         49.3          0.0        0
   eco_finish: TT     setup       178.8          0.0        0
   eco_finish: TT     hold         31.3          0.0        0
   eco_finish: FF     setup       254.2          0.0        0
   eco_finish: FF     hold         18.2          0.0        0

The worst setup path is the kit-update ECO's own (+31.8 ps in its flow as
well), and the new read multiplexer's paths, from the base register
u_reg_file.sample_word[0] (an SDFHx1 with ten loads that the ECO may not
resize) to the read-data registers, meet the 20 ps margin. Hold at FF stays
above the 16 ps margin. Sign-off's figures are in run eco2_02.

The new flip-flops joined chain 5, the clk_core chain that runs through
the register file, which grew from 2,877 to 2,913 flip-flops. Table 2 gives
the clock leaves that took new sinks. No leaf took more than three, and no
gated leaf was used: each leaf was traced to clk_core through buffers only.

.. table:: Table 2. Clock leaves with new sinks

   ==========================  ===========  =====  =====
   Leaf buffer                 Serves       Sinks  After
   ==========================  ===========  =====  =====
   clkbuf_leaf_230_clk_core    counters        19     22
   clkbuf_leaf_227_clk_core    counters        17     20
   clkbuf_leaf_233_clk_core    counters        19     22
   clkbuf_leaf_231_clk_core    counters        18     21
   clkbuf_leaf_226_clk_core    counters        15     18
   clkbuf_leaf_218_clk_core    counters        17     20
   clkbuf_leaf_216_clk_core    counters        18     21
   clkbuf_leaf_223_clk_core    counters        19     22
   clkbuf_leaf_229_clk_core    counters        18     21
   clkbuf_leaf_225_clk_core    counters        17     19
   clkbuf_leaf_224_clk_core    counters        19     22
   clkbuf_leaf_191_clk_core    iteration       18     21
   clkbuf_leaf_193_clk_core    iteration       18     19
   ==========================  ===========  =====  =====

The ECO netlist was proved equal to the patched RTL by the equivalence
checker (make eco2_equivalence, registers free, scan_en held at 0, about a
minute). The stage is not metal-only: the released databases carry no
spare cells, so 593 cells (554 of the cones, 36 flip-flops and three port
buffers) were placed in the sites that the removed fillers left, and the
rows were filled again after routing.

3. Not checked here
===================

The bench of the patched copy was not part of these runs; the sign-off of
the level and its figures are in run eco2_02.
