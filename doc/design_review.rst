========================
dtmb_fec design review
========================

The specification was reviewed before the RTL from the requirements and the
specification alone. Each finding is a failing case worked through the design,
with its severity, the fix now in the specification and the test or run that
covers it. Rows R1 to R12 come from that review and rows S1 to S5 from a
second reading of the specification. Rows D1 to D4 come from the review of
the 1.25 GHz grade (Table 2), rows E1 to E3 from the review of the compact
derivative (Table 3), rows F1 to F6 from the review of the
iteration-monitor ECO (Table 4), and rows G1 to G4 from the review of the
spare cells (Table 5). The tables name the covering runs and report no
results.

Severity is high where the block would send wrong data or miss a limit, medium
where the fault needs a special case or a later flow step, and low where a
statement was wrong without harm to the output. The testbench runs are named
by their +test argument.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sweep B of one pass interleaved with sweep A of the next needs four
       compressed messages per lane, and with one column order per layer
       every read of the next pass waits for the write of the same column.
       That costs 8 to 10 cycles per circulant, about 79,000 cycles per
       codeword at 43 lanes.
     - high
     - Each pass runs sweep A, then sweep B. The next pass's sweep A issues
       after sweep B's last read and fills the free port slots. A lane holds
       one row's messages and a staged old message. The cycle budget is
       42,600, 29,700 and 16,800 cycles at 43, 64 and 127 lanes.
     - +test=workload (cycles per codeword at the cap, at the chosen LANES)
   * - R2
     - The scoreboard held only writes already issued, so the first pass of
       layer L+1 could read a column before layer L's sweep B had read it and
       decode from stale posteriors without any sign.
     - high
     - Every column of a pass is pending from the pass's issue to its write.
       Only sweep-A reads of later passes of the same layer may pass. The
       generator orders the circulants to suit.
     - model's schedule check for all three rates, +test=rates against the
       model's outputs
   * - R3
     - Per-lane slices of 8 or 11 bits overflow the check memory at 43
       lanes, where rate 0.4 needs 270 to 315 of its 256 words.
     - medium
     - Dense plane-major records of ceil(LANES (14 + d) / 512) words with
       fixed plane offsets, at most 210 words at any rate and lane count.
     - model's check-memory word count, +test=rates
   * - R4
     - 4QAM-NR carries half a codeword per frame. Taken as one codeword per
       frame, it misses the scrambler reset after BCH codeword 4, and bytes
       376 to 751 of every rate-0.8 packet are wrong.
     - high
     - A 4QAM-NR codeword spans two frames, with the reset at BCH codeword
       nb/2, like the third codeword of a 32QAM pair.
     - +test=frames (4QAM-NR and 32QAM pairs, 16QAM)
   * - R5
     - A frame-start flag on ts_tuser cannot mark a frame that starts inside
       a packet, such as byte 376 of a 752-byte 4QAM-NR packet.
     - low
     - ts_tuser marks beats that hold bytes of a failed BCH codeword, and no
       frame-start flag is sent.
     - +test=bch
   * - R6
     - After a core reset at beat 30 of a codeword the demapper still offers
       beat 30, the ingest takes it as beat 0, and every later codeword is
       shifted and fails.
     - high
     - The ingest hunts for llr_frame_start after a reset or a lost count,
       restarts at a frame start inside a codeword, drops a codeword whose
       channel changes, and counts each event.
     - +test=core_reset, +test=dropped_beat
   * - R7
     - Synchronously reset flip-flops behind an idle clock gate get no edge
       during reset, so ts_tvalid and the packet state stay unknown after
       reset.
     - high
     - Every clock gate is enabled while its domain's synchronized reset is
       asserted.
     - four-state reset simulation
   * - R8
     - A core reset drops ts_tvalid in mid-packet without ts_tlast, and a
       mux port that keeps its grant joins the next packet to the cut one.
     - medium
     - rst_core_n is the stream interface's reset, and the integration notes
       require the mux port to be reset with it.
     - +test=stream_reset (core reset with ts_tready low), interface
       document section 9
   * - R9
     - A synchronous clear of the pass-through behind a reset synchronizer
       drops the address and strobes of the demapper's first two writes after
       a fabric reset.
     - medium
     - The pass-through has no reset, and clk_fab runs during the chip's
       reset.
     - pass_out checked from the second clk_fab edge after power-up and in
       every cycle of every testbench run, sign-off timing of the
       pass-through budgets
   * - R10
     - Many xp33 functions (AOI33, AOI222, A2O1A1I and others) have no other
       size, so an ECO that only swaps sizes stops or leaves banned cells.
     - medium
     - The ECO maps each banned cell to an allowed size or, from a table, to
       an allowed decomposition, and its netlist is proved equal to the
       frozen one.
     - banned-cell check on the ECO netlist and GDS, equivalence, ECO
       sign-off
   * - R11
     - reg_rdata launched on clk_core against a clk_reg output delay has
       about 1 ps between edges (11 x 909 ps = 9,999 ps), and declaring the
       clocks asynchronous leaves 73 ports unconstrained.
     - medium
     - Every register-port input and output has a clk_reg port register, and
       only the handshake crosses between clocks.
     - sign-off timing in func mode, +test=registers, +test=reg_reset
   * - R12
     - The macros' pins were taken to lie on a short edge, but they lie on
       the long west edge, which sets the column sizes and the corridor's
       room.
     - low
     - Orientations (MY for PM and HD, R0 for CM) and column sizes are
       stated.
     - floorplan check (macro orientation, pin sides)
   * - S1
     - After a reset or a dropped codeword the ingest stops hunting at any
       channel's frame start. Another channel's next codeword (the second
       rate-0.8 codeword of a 16QAM frame) is then accepted with its tracker
       reset, so it is descrambled from index 0 instead of 8, and its 752
       bytes leave wrong with ts_tuser low.
     - high
     - Each channel has a position-valid flag, cleared on reset, on a lost
       count and when that channel's codeword is dropped, and set only by
       that channel's frame start. While it is clear, the channel's
       codewords are discarded whole.
     - +test=channels (a channel whose position is unknown after
       realignment), +test=channel_reset (a channel that continues
       mid-frame after a core reset), +test=core_reset, +test=dropped_beat
   * - S2
     - The reset synchronizer's output falls at any phase, so reset assertion
       reaches synchronous logic and clock gates unsynchronized. Some
       flip-flops reset a cycle apart, some go metastable, and clock-gate
       enables change asynchronously.
     - high
     - Two ordinary flip-flops follow each asynchronous-reset synchronizer,
       everything is driven from the second, and the scan_mode bypass comes
       after them.
     - four-state reset simulation, the check in every run that llr_ready,
       the stream outputs, reg_ack and reg_rdata change only on their
       clock's rising edge, with resets at a random phase in
       +test=core_reset, +test=stream_reset, +test=channel_reset and
       +test=reg_reset
   * - S3
     - A random 10-bit syndrome points inside the 762 positions 74 % of the
       time, so about three quarters of the uncorrectable BCH codewords are
       reported as corrected and sent with ts_tuser low.
     - high
     - The decoder counts the unsatisfied LDPC checks of the last iteration.
       Above (K/6) times the largest information-column weight, which is
       what one error per BCH codeword can cause, every BCH codeword with a
       nonzero syndrome is failed.
     - +test=bch (codewords failed by the log rule and by the unsat rule,
       seven of them with a logarithm inside the code), +test=workload
   * - S4
     - The ECO's setup margin and free area were to be derived from the
       banned-cell count at the first sign-off, after the design that must
       hold them is frozen.
     - medium
     - The banned cells are counted on the first placed netlist, which is
       timed with the increased wire capacitance before RTL freeze. The
       margin and free area are set from that, and every later run is held
       to them.
     - banned-cell check and timing with the updated RC on the first placed
       netlist, sign-off timing of every later run
   * - S5
     - A core reset during a register read returns false data as a completed
       access. The acknowledge already in the synchronizer completes with
       cleared read data, and a short reset can perform the request again.
     - medium
     - The core side of the register crossing (request synchronizer,
       acknowledge and read-data registers) is reset by the register-port
       reset synchronized into clk_core, and no access starts while the core
       is in reset.
     - +test=core_reset and +test=reg_reset (access across each reset and in
       the first cycle after it, reads across a core reset that must show
       both orders), +test=registers

Two further runs cover the behaviour around these fixes. +test=backpressure
holds ts_tready low over 12 rate-0.8 codewords, so the hard-decision buffer
fills and llr_ready stays low at beat 0. Equivalence proves each netlist of
the flow equal to the RTL.


Speed grade 1.25 GHz
====================

The 1.25 GHz grade (specification, section 16) was reviewed from the
requirements, the grade's specification and the limits of both grades alone,
for faults against the budgets. Table 2 gives its findings, with the fix or
the reason for none.

.. list-table:: Table 2. Findings for the 1.25 GHz grade
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The LLR and stream outside delays were first scaled with the period,
       to 317 ps and 361 ps, which leaves 458 ps inside the block for an LLR
       port path. The chip's wiring does not shorten, so a demapper that uses
       its specified 360 ps meets that block at 360 + 458 + 25 = 843 ps, 43 ps
       over 800 ps (the stream is 49 ps over). Both sides sign off and the
       chip fails.
     - high
     - The grade keeps the specification's 360 ps and 410 ps, and every LLR
       and stream port path keeps 109 ps less inside the block. The path from
       ts_tready into the output stage's skid register, at +39.7 ps in
       release 1.0's ECO (run eco_02), is 69.3 ps short at 800 ps, and it is
       closed by synthesis and repair at the real period.
     - sign-off slack and sdc checks of dtmb_fec_1g25 in func at SS and FF,
       check_passthrough, the port paths in the record of run grade_02
   * - D2
     - The whole grid was frozen while power rises 13.6 % with the clock and
       SLVT cells leak far more than LVT. A block above 2.64 % in release 1.0
       would cross 3 % from the clock alone, with no fix left, and the chip's
       share of the drop shrinks without the chip being told.
     - medium
     - Release 1.0's drops (1.52 % on VDD and 1.45 % on VSS, run eco_02)
       are stated. Only the M9 supply pins and the bump pattern are kept,
       and straps below M9 may be added. The integration notes give the
       grade's current per rail and the share of the 3 % that it leaves to
       the chip.
     - sign-off IR check of dtmb_fec_1g25, integration notes, section on the
       1.25 GHz grade
   * - D3
     - The die-area goal passes a rotated die (222.480 um x 240.192 um, the
       same area) or a smaller one, and either breaks the chip's floorplan
       and pin edges.
     - low
     - The grade's sign-off configuration has a [frozen] table that starts
       from release 1.0's ECO database and keeps ports, pins, pin order and
       outline.
     - frozen check of dtmb_fec_1g25, check_layout against the frozen
       design's floorplan
   * - D4
     - The cell limit of 100,000 with the sign-off command's size ratio of
       1.5 passes a netlist of up to 150,000 synthesized cells, 2.5 times
       release 1.0's 61,047.
     - low
     - No fix. The limit is the specification's 50,000-instance estimate
       doubled, as for release 1.0. Every run record of the grade gives its
       synthesized cell count beside release 1.0's 61,047, and growth of
       more than 10 % needs a cause.
     - synthesized cells beside release 1.0's 61,047 in every run record of
       the grade, from run grade_01 on


Compact derivative
==================

The compact derivative (specification, section 17) was reviewed once, from
the requirements, the plan and the limits files alone, for faults against
the budgets. Table 3 gives its findings, with the fix or the reason for
none.

.. list-table:: Table 3. Findings for the compact derivative
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The outline was derived from release 1.0's cell area on the original
       kit at exactly 60 %. At a core height of 218.16 um, 60 % needs
       188.845 um of core width, so 437 columns give 60.02 % and 438
       columns give a die of 43,058 um2, which the limit rejects. On the
       updated kit the cell area grows (about 84 um2 in the grade), so no
       outline within 43,000 um2 holds exactly 60 %.
     - medium
     - The requirement is the die area, at most 43,000 um2. The starting
       utilization follows from it (about 60.2 % on the updated kit), and
       the chosen outline's die, core and utilization are tabled in the
       specification and held by the floorplan check. The least core
       height is about 200 um, set by the PM column and the two
       pass-through stages, so a lower and wider core is allowed.
     - goals check of dtmb_fec_compact (die_area_um2); the floorplan
       check's die, utilization and aspect figures in the derivative's run
       records
   * - E2
     - Pin positions spread along the new edges move pass_in and pass_out
       off the PM column. Spread over 188.8 um, about 237 of the 288 wires
       of each direction run up to 150 um sideways to their stage through
       the end rows of the lane region, next to the gcells that already
       overflow, and a [frozen] table that keeps only edge and order would
       pass it.
     - medium
     - pass_in and pass_out stay over the PM column and move with it. The
       west and east pins keep release 1.0's heights, and the clocks and
       resets stay beside their release 1.0 neighbours. The floorplan check
       holds the pass_in and pass_out pins to the PM column's x range.
     - floorplan check on the derivative in CI; check_passthrough on the
       routed derivative
   * - E3
     - The limits file's only outline figure is the area, so a square die
       of 207.36 um (42,998 um2) passes as well as the planned 193.104 um x
       222.480 um.
     - low
     - Not changed in the limits, because the derivative is a new footprint
       and the chip floorplan is made for the outline that the block hands
       over. The aspect ratio (at most 1.3) and the chosen outline are held
       by the floorplan check, and the abstract LEF of the hand-off carries
       the outline.
     - floorplan check; hand-off views of the derivative


Iteration-monitor ECO
=====================

The iteration-monitor ECO (specification, section 18) was reviewed once,
from the requirements, the plan, the released specification and the
released RTL, for faults in ordinary operation, at limits, resets and mode
changes, and against the budgets. The RTL shows that done_iterations is
written with done, that the BCH event follows 14 to 22 cycles later (the
register file samples done_iterations 15 to 23 edges after its write), that
one codeword is decoded at a time with its channel taken at done, and that
MAX_ITER is limited to 1 to 12 at the ingest. F5 and F6 come from checking
the locked testbench against the plan. Table 4 gives the findings, with
the fix.

.. list-table:: Table 4. Findings for the iteration-monitor ECO
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - New flip-flops that join the nearest leaf of clk_core can land,
       beside the register file, on a leaf of the output stage's gated clock
       (enabled by packet_ready or output_active) or of the BCH unit's. With
       the stream idle at the BCH event the gate is closed, so CORRECTED[c]
       moves and LAST does not, and a clear written while the stream is
       idle is acknowledged and lost. Many new sinks on one leaf buffer
       would also delay every sink already on it.
     - high
     - The new flip-flops take the ungated clk_core leaves that clock the
       register file's counters, found from the counters' clock pins and
       spread over them (or one new leaf buffer, listed as an ECO cell).
       done_iterations takes the leaves of the scheduler's iteration
       register. The run record gives the insertion delay and skew at the
       leaves that changed.
     - equivalence of the ECO netlist with the patched RTL, with the clock
       gates proved as enables; the patched testbench on the ECO netlist
       with the stream idle at the update; [frozen] clock_tree with its
       except list
   * - F2
     - New flip-flops that join the chain running nearest them can join
       chain 7, the 56 clk_reg port registers at the east pins, so a chain
       crosses from clk_core to clk_reg, which the specification forbids,
       and shift timing sees the step only as a crossing.
     - medium
     - New flip-flops join the nearest clk_core chain (chains 0 to 5), and
       the specification's scan table gives the new lengths.
     - check_scan through every chain; the floorplan check's one clock per
       chain, on the ECO database
   * - F3
     - The planned testbench check that no done falls between a codeword's
       done and its BCH event reads internal signals, which the testbench
       does not reach and the netlist does not have. A core reset between
       done and the event drops the event, and the next done then trips a
       check that has no reset.
     - medium
     - The check is an assertion in the RTL patch, cleared by the core
       reset, with a second assertion for a write and an update in one
       cycle. The specification gives the spacing and its derivation.
     - the assertions in the RTL runs of the patched testbench, the core
       reset run among them; the derivation in the specification, section
       18.3
   * - F4
     - The routed base database is filled, so with every unchanged cell
       locked the new cells find no free site, and filling the rows again
       after removing the fill changes cells that the [frozen] placement
       check counts.
     - medium
     - The fillers are removed first, the unchanged logic and the tap
       cells are locked, the rows are filled again after routing, and the
       replaced fillers are listed under except with the reason.
     - [frozen] placement of dtmb_fec_eco2 with its except list; DRC and
       routing checks
   * - F5
     - The locked testbench already has twelve runs, the most that sign-off
       takes, in 40 seconds together, so a new run for the register would
       go over the limit.
     - medium
     - The new checks join existing runs in the patched copy (registers,
       rates, channels and resets), and the copy's runs stay within 40
       seconds together.
     - bench check of dtmb_fec_eco2 (run count and time)
   * - F6
     - With 0x40 taken out of the locked list of unmapped addresses, no
       unmapped address between ITER_MONITOR[3] and 0x7C is tested, so a
       decode that repeats the new registers over 0x50 to 0x7C passes every
       test.
     - low
     - The patched copy tests 0x50 in place of 0x40.
     - +test=registers of the patched testbench; mutants on the patched
       decode


Spare cells
===========

The spare-cell plan (specification, section 19) was reviewed once, from the
requirements, the plan, the released specification and release 1.3's
database, for faults in the placement and routing of the spares, in the
pitch rule, in the checks and in the count. Table 5 gives the findings,
with the fix.

.. list-table:: Table 5. Findings for the spare cells
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Routing the tie nets (about 150 nets of some 34 pins) with the
       detailed router on the routed database moves neighbouring nets and
       clock trunks even when they are fixed or dont_touch, most of all at
       the grid points in the rotator band beside the PM pins, which
       overflowed at the first global routes. With release 1.3's hold at FF
       exactly +16.0 ps, a 0.1 ps shift at one leaf breaks a "16 ps kept"
       rule, and no hold buffer may mend it.
     - high
     - Tie cells abut their group, so the tie nets stay inside it. The tie
       nets are routed in a scratch session from the database with every
       existing net held as special wiring, and their wires are spliced in,
       so nets_rerouted counts the tie nets alone. Grid points in the
       gcells that overflowed move outside them. The stage repairs nothing,
       so the flow's 16 ps margin does not apply: sign-off hold at FF must
       stay at or above 0 and every path class within 0.5 ps of run
       eco2_02.
     - [frozen] nets_rerouted and placement of dtmb_fec_spares; slack by
       path class beside eco2_02 in the level's run record; timing check at
       FF
   * - G2
     - A pitch rule by which every fix keeps its setup slack cannot give
       20 um. An RVT NAND2x1 at SS costs 22 ps bare and 49 ps with 20 um of
       M2 at the updated kit's 0.203 fF/um, so a stage 10 um from a control
       path that keeps about +40 ps fails. Solved that way, the rule gives
       about 12 um and 370 groups.
     - medium
     - Spares in the control regions are LVT. The pitch is derived against
       a stated slack class (control endpoints with at least 100 ps), the
       specification tables those endpoints, and paths with less are fixed
       by rewiring existing gates. The other regions take twice the pitch.
     - the specification's derivation and endpoint table (section 19.3);
       the spare-plan check on the spare database
   * - G3
     - A spare-plan check in CI needs the spare database, which needs the
       frozen layout, the kit-update ECO and release 1.3's ECO routed first,
       while CI's flow stops at global placement and aims at 20 minutes. An
       early run of the new level on its synthesized netlist sees no spare.
     - medium
     - The spare-plan check runs with the level's own checks after the
       spare stage and in make signoff, and is seen to fail on a bad input.
       CI keeps the early run on the new level, and the documents say that
       it sees no spare.
     - the level's own checks in its sign-off run record and in the release
       run
   * - G4
     - At a 20 um pitch the grid has 132 points on the 235.872 x 218.16 um
       core, and with half the pitch over the control strips it gives 144
       to 153 groups and about 3 % of the cell area, not the plan's 80 to
       120 groups and 1 to 2 %.
     - low
     - The count and area come from the grid script and go into the
       specification with a map.
     - the specification's spare table (Table 38); the spare-plan check
