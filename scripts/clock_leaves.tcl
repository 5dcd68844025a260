# ---------------------------------------------------------------------------
# clock_leaves.tcl : insertion delay and skew at named clock leaves
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(CHECK_DESIGN)
set corner       [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ---------------------------------------------------------------------------
# Views, layout, parasitics and constraints
# ---------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $design

set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# ---------------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------------
# Each leaf's sinks are the clock pins on its net. The insertion delay of a
# sink is the clock network delay of the capture clock at the register.
set leaves [split [string trim $::env(CHECK_LEAVES)]]
if {![llength $leaves]} { error "clock_leaves: no leaf named" }

puts "design       $design (SPEF $::env(CHECK_SPEF), corner $corner)"
puts [format "%-28s %6s %10s %10s %10s" leaf sinks "min ps" "max ps" "skew ps"]
set all {}
foreach leaf $leaves {
  set net [get_nets -quiet $leaf]
  if {![llength $net]} { error "clock_leaves: no net $leaf" }
  set delays {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set data [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
    if {![llength $data]} { error "clock_leaves: sink [get_full_name $pin] has no D pin" }
    set path_end [lindex [find_timing_paths -path_delay max -to $data -group_path_count 1] 0]
    if {$path_end eq ""} { error "clock_leaves: no path to [get_full_name $data]" }
    lappend delays [sta::time_sta_ui [$path_end target_clk_delay]]
  }
  if {![llength $delays]} { error "clock_leaves: $leaf has no sink" }
  set low  [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  lappend all {*}$delays
  puts [format "%-28s %6d %10.1f %10.1f %10.1f" $leaf [llength $delays] $low $high [expr {$high - $low}]]
}
set low  [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "%-28s %6d %10.1f %10.1f %10.1f" "all named leaves" [llength $all] $low $high [expr {$high - $low}]]
puts "clock_leaves: done"
