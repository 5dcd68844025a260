# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
read_sdc $flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density
global_connect

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(FLOW_OUTPUT)
