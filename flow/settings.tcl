# ---------------------------------------------------------------------------
# settings.tcl : floorplan and flow settings of dtmb_fec, by stage
# ---------------------------------------------------------------------------

set top_module dtmb_fec
set site       asap7sc7p5t
set threads    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ---------------------------------------------------------------------------
# Floorplan: outline
# ---------------------------------------------------------------------------
# Synthesis at 64 lanes: 10,936 um2 of standard cells beside 14,651 um2 of
# macros. The 21,271 plain flip-flops become scan flip-flops of 0.0729 um2
# more each, so the cells grow to 12,486 um2. At 48%,
# (12,486 + 14,651) / 0.48 = 56,537 um2 of core.
# Chosen: 240.192 x 235.440 um = 56,551 um2 (48.0%), aspect 1.02.
# Sizes are multiples of 0.432 um in x (site 0.054, M5 pitch 0.048) and of
# 2.16 um in y (two rows of 0.27, M4 pitch 0.048), so that rows, rails and
# the macros' M4 pins stay in step.
set core_margin 2.16
set core_width  240.192
set core_height 235.44
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# ---------------------------------------------------------------------------
# Floorplan: macros
# ---------------------------------------------------------------------------
# Lower-left corners in core coordinates, west to east: ingest strip 19.9 um,
# PM column, decoder, CM columns with a 12.2 um channel, 20 um for the BCH
# unit, HD column, 20.4 um for the output stage and registers.
set pm_column_x 19.872
set pm_column_y 23.76
set cm_west_x   137.376
set cm_east_x   166.32
set cm_y        32.40
set hd_x        203.04
set hd_y        32.40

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
set datapath_region  {55.296 0.0 135.216 235.44}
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
