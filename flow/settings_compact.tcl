# ---------------------------------------------------------------------------
# settings_compact.tcl : settings of the compact derivative, by stage
# ---------------------------------------------------------------------------

# Read after flow/settings.tcl. Scan, routing layers and the supply grid
# stay release 1.0's. The outline, the macro places, the row rules and the
# place of the clock roots change, and the level takes the updated kit.

# ---------------------------------------------------------------------------
# Floorplan: outline
# ---------------------------------------------------------------------------
# 437 columns of 0.432 um at release 1.0's core height and ring give a die
# of 193.104 x 222.480 um = 42,962 um2, within the 43,000 um2 limit.
set core_width  188.784
set core_height 218.16
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# Synthesized cells with scan flip-flops and the macros, over the core
set start_utilization 60.2

# ---------------------------------------------------------------------------
# Floorplan: macros
# ---------------------------------------------------------------------------
# West to east: ingest rows 5.8 um wide, PM column, the decoder's 75.6 um,
# CM columns with a 6.6 um channel, the HD column against the back of the
# east CM column (no pins face each other there), 10.1 um for the output
# stage. The BCH unit, the register file and part of the output stage take
# the rows south and north of the CM and HD columns.
set pm_column_x 7.776
set pm_column_y 15.12
set cm_west_x   120.96
set cm_east_x   144.288
set cm_y        25.92
set hd_x        162.0
set hd_y        25.92

# The ingest and output rows are narrower than 14 um, so shorter row pieces
# are kept. Each still ends in a tap cell at both ends.
set row_min_width 4.0

# ---------------------------------------------------------------------------
# Floorplan: regions
# ---------------------------------------------------------------------------
set datapath_region {43.2 0.0 118.8 218.16}

# ---------------------------------------------------------------------------
# Constraints and kit
# ---------------------------------------------------------------------------
# clk_core at 909 ps on the updated kit's layer RC, extraction rules and
# banned cells, from the kit-update views in FLOW_KIT
set flow_sdc  constraints/dtmb_fec_compact_flow.sdc
set mode_sdc  constraints/dtmb_fec_compact
set kit_views $::env(FLOW_KIT)

# SLVT for logic on critical paths only, as in the 1.25 GHz grade
set cell_vts       {LVT RVT SLVT}
set level_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Root buffers in the row beside their pins, at most 10 um away, and clock
# buffers at the ends of rows over an M5 strap pair
set clock_root_distance     10.0
set clock_buffers_on_straps 1

# ---------------------------------------------------------------------------
# Repair after routing
# ---------------------------------------------------------------------------
# Hold keeps release 1.0's 16 ps margin between the flow's extraction and
# sign-off's.
set routed_corners          {SS FF}
set routed_setup_margin     10
set routed_hold_margin      16
set routed_max_displacement {20 4}
set routed_route_calls      3

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
