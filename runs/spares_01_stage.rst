.. ---------------------------------------------------------------------------
.. spares_01_stage.rst : spare pitch data and the spare stage's first runs
.. ---------------------------------------------------------------------------

==========================================================
Run spares_01: spare pitch data and the stage's first runs
==========================================================

1. Data for the pitch
=====================

The spare stage starts from release 1.3's routed database (build/eco2/final,
DEF 64984b08, netlist 27563011, equal to those of runs eco2_02 and
release_04). Three scripts gave the figures of specification section 19:

- scripts/spare_mix.py on the routed netlist: 15,483 cells in the five
  control units, of which 22.4 % OAI (OAI22 alone 16.7 %), 15.9 % scan
  flip-flops (all SDFH), 13.1 % NAND, 13.0 % NOR and 10.9 % INV; 88.6 % RVT,
  no SLVT.
- scripts/spare_stage_delay.tcl at SS with the updated kit's M2 (46.2 ohm/um,
  0.203 fF/um): an LVT NAND2x1 spare costs 16.6 ps bare, 43.5 ps with 20 um
  of detour and 99.9 ps with 60 um, 5 % OCV and the driver's share included.
  The RVT spare costs 20.4, 51.4 and 121.1 ps.
- scripts/control_endpoints.tcl on the SS parasitics of a sign-off timing
  run of release 1.3's database (``signoff run signoff/dtmb_fec_eco2.toml
  --only timing``, 8 of 8 items passed): worst clk_core setup +39.8 ps at
  u_output.skid_valid, equal to run eco2_02; 2,405 of 2,460 data endpoints of
  the control units keep at least 100 ps.

The grid script at four pitches gave the largest distance from a control
cell to its group's grid point: 17.0 um at 12 um (90 groups), 19.1 um at
14 um, 32.5 um at 16 um and 43.9 um at 20 um, where two points also move
out of the overflow area. With the detour taken at 1.5 times twice that
distance, only 12 um keeps the cost of one LVT stage well under 100 ps
(specification, Table 37).

2. First runs of the stage
==========================

The steps were written and run one after another at 8 threads, each from
the database that the one before saved::

   make spares spares_equivalence FLOW_THREADS=8

Table 1 lists what each try showed and what changed.

.. table:: Table 1. Tries of the spare stage

   ====  ====================================  ====================================  ========================================
   Try   Setting                               Seen                                  Change
   ====  ====================================  ====================================  ========================================
   1     pitch 20 um, cells in the nearest     25 groups placed, 0 start cells       hold existing M2 apart from the cells
         free sites, tie nets routed in the    moved; the scratch route ended with
         scratch session                       58 violations: 16 shorts of existing
                                               M2 wires with the M2 shapes of
                                               SDFHx1, XOR2x1 and XNOR2x1 placed
                                               under them, and 42 shorts and
                                               end-of-line faults where tie wires
                                               reached pins hemmed in by existing
                                               wires
   2     sites under existing M2 wire left     scratch route and splice with 0       pitch from the derivation (12 um)
         free                                  violations; flow timing equal to
                                               release 1.3's but 0.1 ps of setup
                                               at SS
   3     pitch 12 um, sign-off frozen check    yosys stopped reading the netlist:    tie cells named spare_<group>_tielo_0
                                               the tie cell spare_000_tie_hi and     and _tiehi_0
                                               the tie net spare_000_tie_hi share
                                               one name
   4     frozen check again                    PASS, 8 of 8: 1,136 cells added, 0    fillers are not listed under except,
                                               removed, resized or moved, 142 nets   since a listed name that matches no
                                               rerouted; fillers are not counted     change fails the check
   5     spare-plan check                      142 faults: the flip-flops' CLK       clock-type inputs tied too
                                               pins were left open, because the
                                               step tied signal-type inputs alone;
                                               groups 025 and 031 had cells 6.45
                                               um from their grid point, over half
                                               the 12 um pitch
   6     cells ordered flip-flops first,       group 025 still 6.3 um: in the        the flip-flop needs only its own M2
         reach measured at cell centres        register file no 25-site run clear    tracks clear
                                               of M2 lies within 6 um of its point
   7     every spare kind on its own tracks    no group over half the pitch; scratch XOR2 and XNOR2 back to whole rows
                                               route left 2 violations where an      clear of M2; only the flip-flop on its
                                               XNOR2x1 pin met the end of an         own tracks
                                               existing M2 wire
   8     final placement rule, other regions   71 groups, check PASS; no group in    other regions take every second point
         on a separate 24 um lattice           the ingest strip west of the PM       of the control lattice
                                               column, whose points fell into the
                                               PM halo
   9     final grid                            90 groups, 1,440 cells, 180 tie       sign-off (run spares_02)
                                               nets routed and spliced with 0
                                               violations; flow timing at every
                                               corner equal to release 1.3's;
                                               netlist EQUIVALENT to the patched
                                               RTL; spare-plan check PASS
   ====  ====================================  ====================================  ========================================

3. The spare-plan check on bad inputs
=====================================

scripts/check_spares.tcl was run on two bad inputs beside the spare
database. On a copy of the spare DEF with spare_030_nand2_0/A cut from its
tie net and spare_040_inv_0 moved 20 um east, it failed with two faults::

   grid: spare_040_inv_0 has its centre 21.27 um from its grid point, over half the pitch 24.0
   ties: spare_030_nand2_0/A is not on spare_030_tie_hi
   check_spares: FAIL, 2 faults

On release 1.3's DEF, which holds no spare, it failed at every one of the
90 grid points (``grid: point 228.096 33.240 has no group`` first). The
same check found the open CLK pins of try 5 on a real database.

4. Not checked here
===================

Timing, IR drop and the rule checks of the spare database are the sign-off
run's (run spares_02). The tie scheme's effect on leakage was not measured
apart from the power figure of the whole block.
