# ---------------------------------------------------------------------------
# eco_route.tcl : detailed routes of the changed nets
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

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
route_changed_nets $block $bottom_layer $top_layer $reports/eco_route_drc.rpt
check_placement

# Timing on extracted wires with the updated rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/eco_route.spef
read_spef $reports/eco_route.spef
check_endpoints
report_stage eco_route

write_db $::env(FLOW_OUTPUT)
