# ---------------------------------------------------------------------------
# handoff_views.tcl : abstract, netlist, parasitics and constraints
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/dtmb_fec_func.sdc

set handoff $::env(FLOW_OUTPUT)
set final   [file dirname $::env(FLOW_INPUT)]

# Abstract and netlist
write_abstract_lef $handoff/$top_module.lef
file copy -force $final/$top_module.v $handoff/$top_module.v

# Parasitics, one set of extraction rules for every corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff/$top_module.spef

# Functional constraints as timed on this layout, and a copy for the timing
# views without the port drivers. A driving cell on the clock ports would be
# counted into every arc of a view, and the top would count it again.
write_sdc $handoff/$top_module.sdc
set handle [open $handoff/$top_module.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "handoff_views: the written constraints hold no set_driving_cell line"
}
set handle [open $handoff/${top_module}_model.sdc w]
puts $handle [join $kept \n]
close $handle
puts "handoff_views: [expr {[llength $lines] - [llength $kept]}] driver lines left out of ${top_module}_model.sdc"
