# ---------------------------------------------------------------------------
# settings_1g25.tcl : settings of the 1.25 GHz grade, by stage
# ---------------------------------------------------------------------------

# Read after flow/settings.tcl. Floorplan, macros, pins, regions, scan and
# the supply grid stay the frozen design's, so the grade is a drop-in.

# ---------------------------------------------------------------------------
# Constraints and kit
# ---------------------------------------------------------------------------
# clk_core at 800 ps. The updated kit's layer RC, extraction rules and banned
# cells come from the kit-update views in FLOW_KIT.
set flow_sdc  constraints/dtmb_fec_1g25_flow.sdc
set mode_sdc  constraints/dtmb_fec_1g25
set kit_views $::env(FLOW_KIT)

# SLVT serves the logic of the critical paths only. Flip-flops, latches and
# clock gates stay LVT and RVT, because an SLVT flip-flop gains little setup
# and costs hold at FF, and the 17,900 flip-flops would take most of the
# 32% share.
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
# Setup and hold are repaired once more on the extracted wires. Sign-off
# extracted hold within 16 ps of the flow's estimate on the frozen design,
# so hold keeps that margin on the flow's own extraction.
set routed_corners       {SS FF}
set routed_setup_margin  10
set routed_hold_margin   16
set routed_max_displacement {20 4}
set routed_route_calls   3


# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
# Rows that hold SLVT cells need SLVT fill, since the filler takes each
# gap's flavour from its neighbours.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
