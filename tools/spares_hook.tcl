# ---------------------------------------------------------------------------
# spares_hook.tcl : laypnr's closing checks for the spare-cell stage
# ---------------------------------------------------------------------------

# The messages that the kit-update ECO's stages let pass (tools/eco_hook.tcl)
# pass here for the same reasons. A spare flip-flop has its clock pin tied
# low, so the timer finds register clock pins without a clock (STA-9762).
# laypnr's clocked check counts those pins, so it is left out here, and the
# placement step checks instead that every unclocked register pin is the
# clock pin of a spare flip-flop.
set corner_messages {STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 STA-1556 {STA-9764:first reg_} {STA-9762:first spare_}}
set route_messages  [concat $corner_messages DRT-9890]

# The hand-off views of the spare database are written under these checks
# too, with the timing view's message of tools/stage_hook.tcl (LPN-0006).

# The scratch session of the tie routes holds every signal wire as special
# wiring, which the placement check takes for blockages over the cells
# beneath. Its database is never used again, so its placement goes
# unchecked there, and the splice step checks the real one.

switch $::env(FLOW_STAGE) {
  spares_grid   { check_run -allow $corner_messages {} }
  spares_place  { check_run -allow $route_messages {placement power_grid} }
  spares_route  { check_run -allow $route_messages {route_violations} }
  spares_splice { check_run -allow $route_messages {placement power_grid routed route_violations antennas} }
  eco_finish    { check_run -allow $route_messages {placement power_grid routed route_violations antennas} }
  handoff_views { check_run -allow $route_messages {placement routed} }
  timing_model  { check_run -allow [concat $route_messages LPN-0006] {} }
  default       { error "spares_hook: no checks for stage $::env(FLOW_STAGE)" }
}
