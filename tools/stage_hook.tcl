# ---------------------------------------------------------------------------
# stage_hook.tcl : laypnr's closing checks for each layout stage
# ---------------------------------------------------------------------------

# Under --no-guess a run ends with the checks that check_run names. Setup and
# hold are left to the stage reports and to sign-off, so that a near miss
# still leaves a database to judge. Endpoints are all timed only once the
# scan chains are stitched, the cells sit on the grid's rails only after
# detailed placement, and wires are checked from detailed routing on.
# The kit's FF view of XNOR2x2, XNOR2xp5 and XOR2xp5 (RVT) has an extra arc
# without a condition beside the conditional arcs of the SS view. Where SS is
# read first, the timer drops that arc with STA-1122, and the conditional arcs
# still time the cells at FF, so the message may pass in stages with corners.
set corner_messages {STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407}

# The run's own closing checks name no corner, and take the first (SS).
lappend corner_messages STA-1556

# Once port delays name a reference pin on the built tree, inputs that
# synthesis left without a load (register-port address bits 1:0 and write
# data bits 7:4 and 31:12) count as endpoints that are not timed. From the
# clock tree on, the flow's own endpoint check (flow/stage_reports.tcl) takes
# the place of the timed check, and fails on any other endpoint.
lappend corner_messages {STA-9764:first reg_}

# The technology LEF gives density windows for M5 and Pad, which no stage
# fills to (DRT-9890). The kit's deck has no density rule, and density stays
# unchecked.
set route_messages [concat $corner_messages DRT-9890]

# A timing view leaves out exceptions that end on inner pins (LPN-0006). In
# this block those are the register crossing's bounds between clk_reg and
# clk_core registers, which no port path passes.

# Extraction of routed wires for the stage reports, in laypnr's own form: its
# -for_timing option keeps the extracted values for the timer of the same
# session. flow/libraries.tcl gives OpenROAD's form where no hook names one.
proc extract_routed_parasitics {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

switch $::env(FLOW_STAGE) {
  floorplan    { check_run }
  power_grid   { check_run {power_grid} }
  scan_swap    { check_run {power_grid} }
  global_place { check_run {clocked} }
  scan_stitch  { check_run {clocked timed} }
  detail_place { check_run {placement power_grid clocked timed} }
  clock_tree   { check_run -allow $corner_messages {placement power_grid clocked} }
  global_route { check_run -allow $corner_messages {placement power_grid clocked} }
  detail_route { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  routed_repair { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  finish       { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  handoff_views { check_run -allow $route_messages {placement routed clocked} }
  timing_model  { check_run -allow [concat $route_messages LPN-0006] {clocked} }
  default      { error "stage_hook: no checks for stage $::env(FLOW_STAGE)" }
}
