# ---------------------------------------------------------------------------
# eco_hook.tcl : laypnr's closing checks for each ECO stage
# ---------------------------------------------------------------------------

# The messages that the layout stages let pass (tools/stage_hook.tcl) pass
# here for the same reasons.
set corner_messages {STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 STA-1556 {STA-9764:first reg_}}
set route_messages  [concat $corner_messages DRT-9890]

# The mapping stage times the changed design on global routes, while the
# unchanged nets still hold their detailed wires (STA-9774). Its timing is
# the estimate by which the stage is judged; the routed stages extract.
set map_messages [concat $corner_messages STA-9774]

switch $::env(FLOW_STAGE) {
  eco_map       { check_run -allow $map_messages {placement power_grid clocked} }
  eco_route     { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  eco_repair    { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  eco_finish    { check_run -allow $route_messages {placement power_grid routed route_violations antennas clocked} }
  default       { error "eco_hook: no checks for stage $::env(FLOW_STAGE)" }
}
