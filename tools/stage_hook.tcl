# ---------------------------------------------------------------------------
# stage_hook.tcl : laypnr's closing checks for each layout stage
# ---------------------------------------------------------------------------

# Under --no-guess a run ends with the checks that check_run names. Setup and
# hold are left to the reports until the clock tree is built, endpoints are
# all timed only once the scan chains are stitched, and the cells sit on the
# grid's rails only after detailed placement.
switch $::env(FLOW_STAGE) {
  floorplan    { check_run }
  power_grid   { check_run {power_grid} }
  scan_swap    { check_run {power_grid} }
  global_place { check_run {clocked} }
  scan_stitch  { check_run {clocked timed} }
  detail_place { check_run {placement power_grid clocked timed} }
  default      { error "stage_hook: no checks for stage $::env(FLOW_STAGE)" }
}
