# ---------------------------------------------------------------------------
# stage_reports.tcl : endpoint check, slack by corner, paths and area
# ---------------------------------------------------------------------------

# Writes NAME_slack.rpt and the other reports of a stage, and prints the
# slack table. Slack and TNS are in ps, for each corner of the session.
proc report_stage {name} {
  set reports $::env(FLOW_REPORTS)
  set lines [list [format "%-6s %-6s %10s %12s %8s" corner check wns tns failing]]
  foreach scene [sta::scenes] {
    foreach {kind check} {max setup min hold} {
      set wns [expr {[sta::worst_slack_scene $scene $kind] * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]
      set failing [sta::endpoint_violation_count $kind]
      lappend lines [format "%-6s %-6s %10.1f %12.1f %8d" [$scene name] $check $wns $tns $failing]
    }
  }
  lappend lines [format "slew %d, capacitance %d, fanout %d violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  set handle [open $reports/${name}_slack.rpt w]
  puts $handle [join $lines \n]
  close $handle

  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${name}_hold.rpt
  report_clock_skew -digits 1 > $reports/${name}_skew.rpt
  report_design_area > $reports/${name}_area.rpt
  lappend lines [string trim [exec cat $reports/${name}_area.rpt]]
  puts [join [lmap line $lines { string cat "$name: " $line }] \n]
}

# Every endpoint must be timed. The only ones allowed to stay untimed are
# input ports that drive nothing, which have no path.
proc check_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set untimed {}
  set unloaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Warning:|\[)} $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet -of_objects $port]
      if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        incr unloaded
        continue
      }
    }
    lappend untimed $name
  }
  if {[llength $untimed]} {
    error "endpoints not timed: [llength $untimed], first [lrange $untimed 0 9]"
  }
  puts "endpoints: all timed, $unloaded unloaded inputs"
}
