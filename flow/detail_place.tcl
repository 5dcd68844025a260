# ---------------------------------------------------------------------------
# detail_place.tcl : port buffers, repair and legal placement
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
read_sdc $flow_sdc

# The regions have placed their units. The legalizer would keep every other
# cell, new buffers included, out of them, so they go before any repair.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports
repair_design

# Setup repair on ideal clocks, then legal rows
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement
global_connect

source flow/stage_checks.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------------------
# Reports, SS with scan flip-flops, clock gates, OCV and uncertainty
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_wns -digits 1 > $reports/placed_wns.rpt
report_tns -digits 1 >> $reports/placed_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.rpt
report_design_area > $reports/placed_area.rpt
puts "detail_place: [exec cat $reports/placed_wns.rpt]"

write_db $::env(FLOW_OUTPUT)
write_def [file dirname $::env(FLOW_OUTPUT)]/${top_module}_placed.def
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
