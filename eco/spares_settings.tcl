# ---------------------------------------------------------------------------
# spares_settings.tcl : settings of the spare-cell stage, by step
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Group
# ---------------------------------------------------------------------------
# Cells of one group as kind, cell and count. The cell takes the suffix of
# the group's threshold voltage. The mix follows the control units' cell
# histogram (specification, spare cells).
set spare_group {
  inv   INVx2    2
  nand2 NAND2x1  2
  nor2  NOR2x1   1
  aoi22 AOI22x1  1
  oai22 OAI22x1  2
  nand3 NAND3x1  1
  xor2  XOR2x1   1
  xnor2 XNOR2x1  1
  buf   BUFx4    1
  dff   SDFHx1   2
}

# Tie cells, one of each: kind, cell, and the kind whose first cell abuts
# it on its right
set spare_tie_lo {tielo TIELOx1 oai22}
set spare_tie_hi {tiehi TIEHIx1 nand3}

# Inputs of these kinds go to the group's tie_hi net, all others to tie_lo.
# A spare flip-flop has clock, scan enable, scan input and data low, so the
# clock tree gains no sink and no chain changes.
set spare_high_kinds {nand2 nand3 aoi22}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# Control units by instance pattern. Each control region is the box of the
# middle 90 % of its unit's cells, in x and in y, widened by half a pitch.
set spare_control_units {
  register_file   {u_reg_file.*}
  ingest_context  {u_ingest.u_context.*}
  layer_scheduler {u_decoder.u_scheduler.*}
  output_stage    {u_output.*}
  bch_log         {u_bch_log.*}
}
set spare_control_share 0.90

# Pitch in um over the control regions, from the delay of one added LVT
# NAND2x1 stage at SS (specification, spare cells). Other regions take
# every second point of the same lattice, at twice the pitch.
set spare_control_pitch 12.0
set spare_other_pitch   [expr {2 * $spare_control_pitch}]

# Grid points within this distance (um) of a gcell that overflowed at the
# frozen layout's first global route go to the nearest place outside.
set spare_overflow_margin 4.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# A group's cells take the free sites nearest their grid point, searched
# over this many rows up and down.
set spare_search_rows 40

# Sites within this distance (dbu) of an existing M2 shape stay free, on
# every M2 track of the row, or on the cell's own M2 tracks for these kinds.
set spare_wire_clearance 27
set spare_track_kinds    {dff}
