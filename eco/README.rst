.. ---------------------------------------------------------------------------
.. README.rst : kit-update views and the banned-cell map
.. ---------------------------------------------------------------------------

=============================
dtmb_fec kit-update scripts
=============================

1. Kit update
=============

The kit update bans every xp33 cell, and XOR2xp5 and XNOR2xp5, in the R, L
and SL flavours. It also raises wire capacitance by 10 % on M1 to M5 and by
5 % on M6 and M7, in both the extraction rules and the layer RC. The ECO
takes the update on the frozen routed database. Two scripts in this folder
derive what the ECO stages read from the installed ASAP7 platform, which is
$FLOW_HOME/platforms/asap7 unless ``--platform`` names another folder.

Table 1 lists the scripts with their inputs and outputs.

.. table:: Table 1. Scripts

   ================  ========================================  ==========================================  ==========================
   Script            Inputs                                    Outputs                                     Run by
   ================  ========================================  ==========================================  ==========================
   kit_update.py     cell LEF of each flavour, R, L and SL     banned_cells.txt, dont_use.txt,             ``make kit_update`` into
                     Liberty at SS, TT and FF, setRC.tcl,      setRC.tcl, rcx_patterns.rules and           build/kit_update, and the
                     rcx_patterns.rules, technology LEF        kit_update.log in the ``--out`` folder      CI step kit_update
   make_cell_map.py  R, L and SL Liberty at SS (INVBUF,        cell_map.tsv, committed in this folder      by hand after a kit
                     SIMPLE, AO and OA groups), cell LEF                                                   change, and compared by
                                                                                                           the CI step cell_map
   ================  ========================================  ==========================================  ==========================

Both scripts use two threads. kit_update.py takes about 5 s and
make_cell_map.py about 15 s.


2. kit_update.py
================

The script first collects the banned cells of each flavour and then writes
the scaled views. It prints what it changed and writes the same lines to
kit_update.log. For each flavour it gives the count of banned cells, split
into xp33 cells and XOR2/XNOR2. For each layer it gives the factor, the
set_layer_rc capacitance before and after, and the coupling plus fringe
capacitance of the first row of the layer's table over the substrate
(Metal N OVER 0, minimum spacing) before and after.

Table 2 gives the factors and where they are applied.

.. table:: Table 2. Capacitance factors

   ==========  ======  ===========================================================
   Layer       Factor  Applied to
   ==========  ======  ===========================================================
   M1 to M5    1.10    set_layer_rc capacitance, coupling and fringe columns of
                       every table of the layer except RESOVER
   M6 and M7   1.05    as for M1 to M5
   averages    1.10    set_wire_rc -signal and -clock capacitance, which belong
                       to no single layer, so they take the larger factor
   ==========  ======  ===========================================================

The script stops with ``kit_update: FAIL`` and exits with 1 when the
installed kit does not hold what the update expects. Views of an earlier run
in the output folder are then removed, and only kit_update.log is left. The
conditions are:

- a flavour without exactly one cell LEF, or without Liberty at one corner
- a Liberty file that cannot be read in full
- banned names of one flavour that differ between its LEF and any corner
- a flavour without an xp33 cell, XOR2xp5 or XNOR2xp5, or whose banned
  functions differ from those of R
- dont-use patterns that match any installed cell outside the banned list
- setRC.tcl without a capacitance for one of M1 to M7, with one layer set
  twice, or without the set_wire_rc -signal or -clock line
- extraction rules whose LayerCount differs from the routing layers of the
  technology LEF, whose table widths put the layers in another order, or
  that lack a capacitance table or a table over the substrate for one of M1
  to M7


3. make_cell_map.py
===================

The map gives each banned function its replacement, chosen on the R library
at SS. When an allowed cell has the same function, the one of least area,
then least input capacitance, is taken (kind size), and its pins keep their
names where the function allows. Otherwise the script searches exact
disjoint decompositions: one allowed top cell fed by the banned cell's pins
and by up to four allowed cells on disjoint pin sets (kind decomposition).
Symmetric pins are connected for the least added delay. The network with
the least added delay to 0.1 ps wins, then the one of fewest cells, then
the one of least area.

The added delay is the worst change from any input to the output at 40 ps
input slew and 2.88 fF load, with the upstream INVx1 seeing the new input
load. Cells keep the flavour suffix of the cell they replace, so every cell
of the map must exist in L and SL with the same function and pins, and the
delay is given for each flavour.

Table 3 describes the columns of cell_map.tsv. Its first line names the
generator.

.. table:: Table 3. Columns of cell_map.tsv

   ================  ===================================================================
   Column            Content
   ================  ===================================================================
   banned            base name of the banned cell, without flavour suffix
   kind              size or decomposition
   cells             number of cells that replace one banned cell
   netlist           one statement per cell, ``net = CELL(PIN=signal, ...)``, inner
                     nets n1 to n4, the banned cell's output on the top cell
   area_um2          area of the banned cell
   new_area_um2      area of the cells that replace it
   added_ps_R        added delay in ps, R flavour (likewise L and SL)
   ================  ===================================================================

The script checks the banned list against the SS Liberty and the LEF only,
because kit_update.py checks every corner. It exits with 1 and writes no map
when a function has no replacement or a cell is missing in a flavour.

The map is regenerated with ``python3 eco/make_cell_map.py``, which writes
eco/cell_map.tsv. The CI step cell_map writes the map into build/ci and fails
on any difference from the committed file.


4. Checks seen failing
======================

Each check was run once on an input made bad on purpose. Table 4 gives the
input and the line that the check printed. The platform folders were copies
of the installed one with one change each.

.. table:: Table 4. Bad inputs

   ==================  ================================================  ========================================================
   Check               Bad input                                         Result seen
   ==================  ================================================  ========================================================
   kit_update.py       platform without the SL cell LEF                  ``kit_update: FAIL, expected one cell LEF of flavour
                                                                         SL, found 0``, exit 1, only kit_update.log left
   kit_update.py       platform whose setRC.tcl has no M4 line           ``kit_update: FAIL, .../setRC.tcl: no set_layer_rc
                                                                         capacitance for ['M4']``, exit 1
   kit_update.py       platform whose SLVT AO Liberty at TT is cut to    ``kit_update: FAIL, .../asap7sc7p5t_AO_SLVT_TT_nldm_
                       its first 2 MB                                    211120.lib.gz: unreadable (gzip: ...: unexpected end
                                                                         of file)``, exit 1
   make_cell_map.py    platform without the SL cell LEF                  ``make_cell_map: expected one cell LEF of flavour SL,
                                                                         found 0``, exit 1, no map written
   cell_map (CI)       committed map with the R delay of A2O1A1Ixp33     ``FAIL  cell_map``, with the diff of that line
                       changed from 16.9 to 16.8 ps
   eco2_cones.py       settings whose eco2_registers names               ``eco2_cones: FAIL: no register matches
                       u_reg_file.read_value* in place of                u_reg_file.read_value*``, exit 1
                       u_reg_file.read_data*
   eco2_copies (make)  a clone whose rtl/reg_file.sv has one line more   ``eco/iter_monitor_rtl.patch applies only with an
                       at its top                                        offset``, make stops with error 1
   ==================  ================================================  ========================================================


5. Iteration-monitor ECO
========================

The iteration-monitor ECO (level dtmb_fec_eco2) is a functional change on
the routed database of the kit-update ECO. Its RTL and tests are two
patches, and the ready-in-reset patches of section 7 follow them. Make
applies the four to copies of rtl/ and tb/ in build/eco2. Each must apply
exactly to the frozen files on its own, and the series without fuzz, so a
patch that no longer matches stops the build.

Table 5 lists the files of the ECO.

.. table:: Table 5. Iteration-monitor ECO files

   ======================  ================================================================
   File                    Content
   ======================  ================================================================
   iter_monitor_rtl.patch  ITER_MONITOR registers, decode and read data in reg_file.sv,
                           done_iterations to the register file in dtmb_fec.sv, and the
                           two assertions
   iter_monitor_tb.patch   the checks that the bench's runs gain for ITER_MONITOR
   eco2_settings.tcl       synthesis kit views, changed registers, anchors, clock-leaf
                           load, legalization reach and repair margins
   eco2_cones.py           fan-in cones of the changed registers in the patched netlist
   eco2_insert.tcl         cones copied, dead cells swept, new cells placed, clock leaves
                           and scan chains joined, setup of the new cells repaired
   eco2_netlist.tcl        procedures of the insertion and repair stages
   eco2_repair.tcl         setup and hold repair on extracted wires, changed nets routed
   ======================  ================================================================

``make eco2`` runs the stages in order: synthesis of the patched RTL with
release 1.0's settings on the updated kit (``make LEVEL=eco2 synth``),
eco2_cones.py, eco2_insert.tcl, the kit-update ECO's eco_route.tcl,
eco2_repair.tcl, the kit-update ECO's eco_finish.tcl and the GDS merge.
Each stage saves its database in build/eco2 and is redone only when the
content of its inputs changes.

eco2_cones.py reads the synthesized netlist and lists, for every register
whose name matches eco2_registers, the combinational cells between its D
pin and the register outputs, macro outputs and input ports that feed it.
The insertion stage finds each of those sources in the database by name,
creates the cells of the cones with the prefix eco2\_ and the new registers
as scan flip-flops under their RTL names, and moves the D pins of the
changed registers to the copied cones. The cells that are then left
without a load are removed, and so on back towards the sources.

The script stops with ``eco2_cones: FAIL`` and exits with 1 when a pin of
the netlist has no known direction, a net has two drivers or none, the
settings name no changed register, or a pattern matches no register.

6. Spare cells
==============

The spare stage (level dtmb_fec_spares) places groups of spare cells into
the iteration-monitor ECO's routed database, for fixes after tape-out in
the metal layers alone (specification, section 19). It changes no RTL and
no test. Table 6 lists its files.

.. table:: Table 6. Spare-stage files

   ======================  ================================================================
   File                    Content
   ======================  ================================================================
   spares_settings.tcl     group mix, tie cells and levels, control units, pitch, overflow
                           margin, search reach and M2 clearance
   spares_grid.tcl         control regions from the units' cells, grid points, skipped and
                           moved points, each group's cells and threshold voltage
   spares_place.tcl        fillers removed, start cells locked, groups placed in free sites
                           clear of M2 wire, tie nets connected, spares dont_touch
   spares_route.tcl        scratch session: existing nets held as special wiring, tie nets
                           routed, their wires written as paths
   spares_splice.tcl       tie wires encoded into the placed database, rule check
   ======================  ================================================================

``make spares`` runs spares_grid.tcl, spares_place.tcl, spares_route.tcl,
spares_splice.tcl, the kit-update ECO's eco_finish.tcl and the GDS merge.
Each step saves its database or file in build/spares and is redone only
when the content of its inputs changes. The scratch session's database
(2_spares_scratch.odb) is kept for inspection and never read again.

The placement step stops when a group finds no free sites, when a cell
centre lies more than half its pitch from the grid point, or when a
register clock pin without a clock belongs to anything but a spare
flip-flop. The route step stops on any violation that the router leaves,
and the splice step on a tie net without a wire, a wire for a net that is
not a tie net, and any violation of the router's rule check on the whole
layout.


7. Ready in reset
=================

Two patches clear the ingest's ready register also from the first plain
stage of the core reset synchronizer, so that llr_ready is low at the first
clk_core edge at which the core reset is asserted (specification, section
20). Table 7 lists them.

.. table:: Table 7. Ready-in-reset patches

   ======================  ================================================================
   File                    Content
   ======================  ================================================================
   reset_ready_rtl.patch   reset_early output of reset_sync.sv, its connection in
                           dtmb_fec.sv, and the ready register's clear in llr_ingest.sv
   reset_ready_tb.patch    LLR port rule from the third edge of a core reset, and eight
                           core resets while the ingest hunts in the core_reset run
   ======================  ================================================================

Make applies them alone to copies in build/patched, from which the grade and
the compact derivative are synthesized and laid out, and after the
iteration-monitor patches in build/eco2, where the ECO stage copies the
ready register's fan-in cone (u_ingest.ready_q in eco2_settings.tcl) beside
the ITER_MONITOR cones. The spare stage then takes that database. The
frozen design and the kit-update ECO keep release 1.0's RTL.
