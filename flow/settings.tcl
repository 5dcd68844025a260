# ---------------------------------------------------------------------------
# settings.tcl : floorplan and flow settings of dtmb_fec, by stage
# ---------------------------------------------------------------------------

set top_module dtmb_fec
set site       asap7sc7p5t
set threads    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ---------------------------------------------------------------------------
# Floorplan: outline
# ---------------------------------------------------------------------------
# Synthesis at 43 lanes: 8,764 um2 of standard cells beside 14,651 um2 of
# macros. The 17,888 plain flip-flops become scan flip-flops of 0.0729 um2
# more each, so the cells grow to 10,068 um2. At 48%,
# (10,068 + 14,651) / 0.48 = 51,498 um2 of core.
# The height keeps the PM column (187.2 um) with 15 um of rows south and
# north of it for the pass-through stages, and the width gives the rest.
# Chosen: 235.872 x 218.160 um = 51,458 um2 (48.0%), aspect 1.08.
# Sizes are multiples of 0.432 um in x (site 0.054, M5 pitch 0.048) and of
# 2.16 um in y (two rows of 0.27, M4 pitch 0.048), so that rows, rails and
# the macros' M4 pins stay in step.
set core_margin 2.16
set core_width  235.872
set core_height 218.16
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# ---------------------------------------------------------------------------
# Floorplan: macros
# ---------------------------------------------------------------------------
# Lower-left corners in core coordinates, west to east: ingest strip 19.9 um,
# PM column, decoder, CM columns with a 12.2 um channel, 20 um for the BCH
# unit, HD column, 20.4 um for the output stage and registers. The CM and
# HD columns (168 um) stand level with the middle of the PM column.
set pm_column_x 19.872
set pm_column_y 15.12
set cm_west_x   133.056
set cm_east_x   162.0
set cm_y        25.92
set hd_x        198.72
set hd_y        25.92

# Rows keep 2 um from each macro. Row pieces under 14 um would get no tap and
# are dropped, which also empties the channel between the CM columns.
set macro_halo    2.0
set row_min_width 14.0
set tap_distance  25.0

# ---------------------------------------------------------------------------
# Floorplan: regions
# ---------------------------------------------------------------------------
# Boxes in core coordinates and the instance-name patterns that they hold.
# The decoder (rotator, lanes, posterior and check memory interfaces and the
# scheduler) fills the space between the PM pins and the CM pins; the
# pass-through stages take the rows south of PM0 and north of PM3, derived
# from the PM column. Global placement keeps each region's cells inside and
# all others out; later steps drop the regions and only legalize.
set datapath_region  {55.296 0.0 130.896 218.16}
set datapath_cells   {u_decoder.*}
set pass_first_cells {u_pass_pipe.stage1*}
set pass_last_cells  {u_pass_pipe.stage2*}

# ---------------------------------------------------------------------------
# Floorplan: pins and layers
# ---------------------------------------------------------------------------
set pin_order_file flow/pin_order.cfg
set signal_layers  M2-M7
set clock_layers   M4-M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.60
set place_setup_margin 0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains per clock; the chain number is the scan_in and scan_out bit.
set scan_chain_clocks {
  clk_core {0 1 2 3 4 5}
  clk_fab  {6}
  clk_reg  {7}
}
set synchronizer_first_stages {*sync*.stage1*}

# Scan-enable tree: leaves over 14 um bins, branches over 56 um bins
set scan_buffer     BUFx4_ASAP7_75t_R
set scan_leaf_bin   14.0
set scan_branch_bin 56.0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Trees of LVT buffers, priced on M5 (about a third of the platform's
# clock-wire resistance) and routed on M4 to M7. A skew bound of 30 ps keeps
# every port register within 5% of the core period of the mean arrival, and
# the sink slew aim of 60 ps at SS leaves the typical corner well under its
# 60 ps limit.
set clock_wire_layer      M5
set clock_root_buffer     BUFx24_ASAP7_75t_L
set clock_buffers         {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew        30
set clock_max_sink_slew   60
set clock_cluster_size    24

# Repair after the tree: setup at SS, hold at FF and SS
set clock_corners         {SS FF}
set clock_setup_margin    10
set clock_hold_margin     10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Signals on M2 to M7 (M1 only inside the cells' pins). M8 and M9 carry the
# supply mesh alone. Global routing keeps a quarter of every layer's tracks
# for the detailed router.
set route_corners         {SS FF}
set route_adjustment      0.25
set route_setup_margin    5
set route_hold_margin     10

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
# Every gap in the rows is filled with cells of the neighbours' threshold
# flavour, so that wells and implants run through. Fill cells carry only the
# supply rails, so they go in after routing.
set fill_cells            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set finish_corners        {SS TT FF}

# ---------------------------------------------------------------------------
# Level
# ---------------------------------------------------------------------------
# The frozen design's constraints, thresholds and kit. Another level names
# its own settings file in FLOW_LEVEL_SETTINGS, read last, which may change
# any value above and these.
set flow_sdc    constraints/dtmb_fec_flow.sdc
set mode_sdc    constraints/dtmb_fec
set cell_vts    {LVT RVT}
set kit_views   ""
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
  source $::env(FLOW_LEVEL_SETTINGS)
}
