# ---------------------------------------------------------------------------
# timing_model.tcl : Liberty view of the block at one corner
# ---------------------------------------------------------------------------

# One corner per session. With the slow and the fast corner loaded, the fast
# view took the slow corner's minimum period, and some writers also give it
# the slow clock-to-output times.
source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)

set handoff [file dirname $::env(FLOW_OUTPUT)]
read_sdc $handoff/${top_module}_model.sdc
read_spef $handoff/${top_module}_$corner.spef

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $::env(FLOW_OUTPUT)
