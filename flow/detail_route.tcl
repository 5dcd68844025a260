# ---------------------------------------------------------------------------
# detail_route.tcl : detailed routes, antenna check and extracted timing
# ---------------------------------------------------------------------------

source flow/settings.tcl
set timing_corners $route_corners
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $flow_sdc

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

# Antennas
# The router cures antenna violations with metal bridges as it goes. ASAP7's
# technology LEF has no antenna rules and the kit no diode cell, so there is
# nothing further to check or repair on this kit.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { incr antenna_layers }
}
if {$antenna_layers} {
  set antenna_count [check_antennas -report_file $reports/antennas.rpt]
  if {$antenna_count} {
    error "detail_route: $antenna_count antenna violations, see $reports/antennas.rpt"
  }
} else {
  puts "detail_route: the technology has no antenna rules"
}

# Timing on extracted wires
extract_routed_parasitics $extraction_rules
source flow/stage_reports.tcl
check_endpoints
report_stage detail_route

write_db $::env(FLOW_OUTPUT)
