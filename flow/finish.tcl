# ---------------------------------------------------------------------------
# finish.tcl : fill cells, final database, DEF and netlist
# ---------------------------------------------------------------------------

source flow/settings.tcl
set timing_corners $finish_corners
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $flow_sdc

# Fill
filler_placement $fill_cells
check_placement
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Timing on extracted wires, at every corner
extract_routed_parasitics $extraction_rules
source flow/stage_reports.tcl
check_endpoints
report_stage finish

# Final views
set final [file dirname $::env(FLOW_OUTPUT)]
write_db $::env(FLOW_OUTPUT)
write_def $final/$top_module.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $final/$top_module.v
