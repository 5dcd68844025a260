# ---------------------------------------------------------------------------
# path_classes.tcl : worst setup and hold by path class
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(CHECK_DESIGN)
set corner       [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ---------------------------------------------------------------------------
# Views, layout and constraints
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

# A routed layout comes with its SPEF and a built tree, and the SPEF goes
# first, so that the port delays take their reference pins from the mean
# clock arrival on the extracted wires, as in sign-off. A placed one gets the
# placement estimate with ideal clocks.
set layer_rc [expr {[info exists ::env(CHECK_KIT)] ? "$::env(CHECK_KIT)/setRC.tcl" : "$platform_dir/setRC.tcl"}]
source $layer_rc
set routed [info exists ::env(CHECK_SPEF)]
set ::clock_tree_built $routed
if {$routed} {
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
  read_sdc $::env(CHECK_SDC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# Each class is a set of find_timing_paths options: register endpoints of a
# unit, or paths from or to ports and macros.
set macros       [get_cells -quiet *u_macro]
set macro_output [get_pins -quiet -of_objects $macros -filter "direction == output"]
set macro_input  [get_pins -quiet -of_objects $macros -filter "direction == input"]
set classes [list \
  "layer scheduler"         [list -to [get_pins -quiet u_decoder.u_scheduler.*/D]] \
  "BCH log"                 [list -to [get_pins -quiet u_bch_log.*/D]] \
  "output stage"            [list -to [get_pins -quiet u_output.*/D]] \
  "from ts_tready"          [list -from [get_ports ts_tready]] \
  "to stream outputs"       [list -to [get_ports {ts_tvalid ts_tdata* ts_tkeep* ts_tlast ts_tid* ts_tuser}]] \
  "from LLR inputs"         [list -from [get_ports {llr_valid llr_data* llr_channel* llr_rate* llr_qam* llr_frame_start}]] \
  "to llr_ready"            [list -to [get_ports llr_ready]] \
  "rotator and lane array"  [list -to [get_pins -quiet {u_decoder.u_rotator.*/D u_decoder.u_lanes.*/D}]] \
  "from macro outputs"      [list -from $macro_output] \
  "to macro inputs"         [list -to $macro_input] \
  "register file"           [list -to [get_pins -quiet u_reg_file.*/D]] \
  "all clk_core"            [list -path_group clk_core] \
]

# The iteration-monitor ECO brings back the decoder's iteration count.
set done_iterations [get_pins -quiet u_decoder.u_scheduler.done_iterations*/CLK]
if {[llength $done_iterations]} {
  lappend classes "from done_iterations" [list -from $done_iterations]
}

# The shift mode leaves scan_en free and times it against its budget.
if {[string match *_shift.sdc $::env(CHECK_SDC)]} {
  lappend classes "from scan_en" [list -from [get_ports scan_en]]
}

proc worst_slack {kind options} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 {*}$options] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

puts "design       $design ($parasitics, corner $corner)"
puts [format "%-24s %10s %10s" class "setup ps" "hold ps"]
set empty 0
foreach {name options} $classes {
  set setup [worst_slack max $options]
  set hold  [worst_slack min $options]
  if {$setup eq "" || $hold eq ""} {
    incr empty
    puts [format "%-24s %10s %10s" $name [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
                                          [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
    continue
  }
  puts [format "%-24s %10.1f %10.1f" $name $setup $hold]
}
# ---------------------------------------------------------------------------
# Worst paths and their largest stages
# ---------------------------------------------------------------------------
# The three worst setup paths and the worst hold path of clk_core, each with
# the data stage of the largest delay (cell or wire arc into the pin named).
proc largest_stage {kind count} {
  set command "report_checks -path_delay $kind -group_path_count $count -path_group clk_core -digits 1"
  uplevel #0 [list with_output_to_variable ::path_text $command]
  set text $::path_text
  set lines {}
  set start ""
  set best ""
  set in_data 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} { set best ""; set best_delay -1; set in_data 1; continue }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
    if {[regexp {data arrival time} $line]} { set in_data 0; continue }
    if {$in_data && [regexp {^\s*(-?[\d.]+)\s+[\d.]+ [\^v] (\S+) \((\S+)\)} $line -> delay pin cell]} {
      if {$delay > $best_delay} { set best_delay $delay; set best "$pin ($cell) $delay ps" }
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      lappend lines [format "%-6s %8.1f  %s -> %s, largest stage %s" $kind $slack $start $end $best]
    }
  }
  if {![llength $lines]} { error "path_classes: no $kind path of clk_core was reported" }
  return $lines
}
puts "worst paths (clk_core)"
puts [join [concat [largest_stage max 3] [largest_stage min 1]] \n]

if {$empty} {
  puts "path_classes: FAIL, $empty classes hold no timed path"
  exit 1
}
puts "path_classes: done"
