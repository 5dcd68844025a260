# ---------------------------------------------------------------------------
# eco2_insert.tcl : iteration-monitor cones copied into the routed ECO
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
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
# The base database is filled, so the fillers go first and give the new
# cells their sites. The rows are filled again after routing.
record_frozen_state $block
set start_area [cell_area $block]
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} { incr fillers }
}
remove_fillers
puts "eco2_insert: $fillers fillers removed"

set chains_before [chain_lengths $block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
set cones [read_cones $::env(ECO2_CONES)]
set new_registers [copy_cones $block $cones]
set removed [sweep_dead $block $::replaced_nets]
write_report $reports/eco2_removed.rpt $removed
puts "eco2_insert: [llength $new_registers] registers added, [llength $removed] dead cells removed"
mark_base_cells $block

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# New registers start beside the registers whose clock leaves they join,
# and each cone cell at the centre of the pins it connects. The legalizer
# then moves only new cells, into the free sites nearest them.
place_new_cells $block $new_registers $eco2_anchors
legalize_changed $block $eco2_max_displacement

# ---------------------------------------------------------------------------
# Clocks and scan
# ---------------------------------------------------------------------------
set leaf_lines [join_clock_leaves $block $new_registers $eco2_anchors $eco2_leaf_sinks]
write_report $reports/eco2_clock_leaves.rpt $leaf_lines
puts [join $leaf_lines \n]

set scan_lines [join_scan_chains $block $new_registers $eco2_scan_clock]
set chains_after [chain_lengths $block]
foreach chain [lsort -integer [dict keys $chains_after]] {
  lappend scan_lines [format "chain %d  %6d flip-flops before  %6d after" $chain \
                        [dict get $chains_before $chain] [dict get $chains_after $chain]]
}
write_report $reports/eco2_scan.rpt $scan_lines
puts [join $scan_lines \n]

# ---------------------------------------------------------------------------
# Setup repair of the new logic
# ---------------------------------------------------------------------------
# Synthesis sized the cones on fan-out estimates, and the read multiplexer
# misses the clock by up to 175 ps on placed wires. Repair now, on
# placement estimates, keeps the routed repair small. Only the new cells
# are sized and buffered, and every other cell stays locked.
estimate_parasitics -placement
report_stage eco2_placed
set held [hold_base_cells $block 1]
repair_timing -setup -setup_margin $eco2_placed_setup_margin {*}$eco2_repair_scope
detailed_placement -max_displacement $eco2_max_displacement
release_base_cells $block $held

# ---------------------------------------------------------------------------
# Wires of changed nets and global routes
# ---------------------------------------------------------------------------
# Every net whose pins changed or moved loses its detailed wires, so that the
# end of the incremental session routes it again. Other nets keep theirs.
set rerouted [changed_nets $block]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2_insert: wires removed from [llength $rerouted] nets"

global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
check_placement
global_connect

# Global routes of nets that the kit-update ECO rerouted in detail are out
# of date, so the stage is timed on placement estimates. The routed stages
# extract.
estimate_parasitics -placement
check_endpoints
report_stage eco2_insert
report_changes $block $start_area eco2_insert

write_db $::env(FLOW_OUTPUT)
