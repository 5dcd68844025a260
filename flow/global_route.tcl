# ---------------------------------------------------------------------------
# global_route.tcl : global routes and repair on their parasitics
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
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# A route with overflow ends the stage here.
global_route -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
source flow/stage_reports.tcl
report_stage global_route_unrepaired

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
check_placement
global_connect

estimate_parasitics -global_routing
check_endpoints
report_stage global_route

write_db $::env(FLOW_OUTPUT)
