# ---------------------------------------------------------------------------
# routed_repair.tcl : setup and hold repair on extracted wires
# ---------------------------------------------------------------------------

source flow/settings.tcl
set timing_corners $routed_corners
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $flow_sdc
source flow/stage_reports.tcl
source eco/eco_changes.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Global-route estimates miss the wires into the macros' pins by up to 20 ps
# of hold, so the margins are kept on the extracted wires. Only new and
# resized cells are legalized, and only their nets lose their wires.
record_frozen_state $block
set start_area [cell_area $block]
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/routed_repair_start.spef
read_spef $reports/routed_repair_start.spef
report_stage routed_repair_start

global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
legalize_changed $block $routed_max_displacement
global_route -end_incremental
report_changes $block $start_area routed_repair

set rerouted [changed_nets $block]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "routed_repair: wires removed from [llength $rerouted] nets"

# ---------------------------------------------------------------------------
# Routing and timing
# ---------------------------------------------------------------------------
set eco_route_calls $routed_route_calls
route_changed_nets $block $bottom_layer $top_layer $reports/routed_repair_drc.rpt
check_placement
global_connect

extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/routed_repair.spef
read_spef $reports/routed_repair.spef
check_endpoints
report_stage routed_repair

write_db $::env(FLOW_OUTPUT)
