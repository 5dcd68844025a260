# ---------------------------------------------------------------------------
# eco2_repair.tcl : repair of the iteration-monitor ECO on extracted wires
# ---------------------------------------------------------------------------

source flow/settings.tcl
source eco/eco_settings.tcl
set timing_corners $eco_corners
source eco/eco_libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/dtmb_fec_flow.sdc
source flow/stage_reports.tcl
source eco/eco_changes.tcl
source eco/eco2_netlist.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Setup repair changes only the ECO's own cells. Hold repair may also size
# a cell of the start database, where a hold buffer would cost setup, but
# moves none. It pads only the ends under the margin: by default it also
# padded 842 ends that met 16 ps, with 807 buffers across the block.
record_frozen_state $block
set start_area [cell_area $block]
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/eco2_repair_start.spef
read_spef $reports/eco2_repair_start.spef
report_stage eco2_repair_start

global_route -start_incremental
set held [hold_base_cells $block 1]
repair_timing -setup -setup_margin $eco2_setup_margin {*}$eco2_repair_scope
release_base_cells $block $held
set held [hold_base_cells $block 0]
repair_timing -hold -hold_margin $eco2_hold_margin -hold_missed_only {*}$eco2_repair_scope
detailed_placement -max_displacement $eco2_max_displacement
release_base_cells $block $held
global_route -end_incremental
report_changes $block $start_area eco2_repair

set rerouted [changed_nets $block]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2_repair: wires removed from [llength $rerouted] nets"

set left [banned_instances $block $banned_patterns]
if {[llength $left]} {
  error "eco2_repair: repair added [llength $left] banned instances, first [lrange $left 0 4]"
}

# ---------------------------------------------------------------------------
# Routing and timing
# ---------------------------------------------------------------------------
route_changed_nets $block $bottom_layer $top_layer $reports/eco2_repair_drc.rpt
check_placement
global_connect

extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/eco2_repair.spef
read_spef $reports/eco2_repair.spef
check_endpoints
report_stage eco2_repair

write_db $::env(FLOW_OUTPUT)
