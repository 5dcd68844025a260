# ---------------------------------------------------------------------------
# eco2_hook.tcl : laypnr's closing checks for the iteration-monitor ECO
# ---------------------------------------------------------------------------

# The messages that the kit-update ECO's stages let pass (tools/eco_hook.tcl)
# pass here for the same reasons. The insertion stage times the changed
# design on global routes, while unchanged nets hold their detailed wires.
set corner_messages {STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 STA-1556 {STA-9764:first reg_}}
set route_messages  [concat $corner_messages DRT-9890]
set insert_messages [concat $corner_messages STA-9774]

switch $::env(FLOW_STAGE) {
  eco2_insert   { check_run -allow $insert_messages {placement power_grid clocked} }
  eco_route     { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  eco2_repair   { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  eco_finish    { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  default       { error "eco2_hook: no checks for stage $::env(FLOW_STAGE)" }
}
