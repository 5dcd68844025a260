# ---------------------------------------------------------------------------
# handoff_arcs.tcl : Liberty view arcs against timing of the layout
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(CHECK_DESIGN)
set corner       $::env(CHECK_CORNER)
set liberty      $::env(CHECK_LIBERTY)
set spef         $::env(CHECK_SPEF)
set faults       {}

# A view is read between its index points by linear interpolation. Where a
# port's clock slew falls between 20 and 40 ps, or between 0 and 40 ps with
# a load between 2.88 and 11.52 fF, that was seen to cost up to 1.4 ps. The
# timer that writes the view and OpenROAD also differ in the early slew out
# of some cells (5 ps at an OAI32xp33), which moves a flip-flop's hold time by
# about 1 ps. The faults that this comparison is for, such as a clock port's
# driving cell counted into the view (about 25 ps), a derate left out (5% of
# an arc) or a view of another corner, lie far above the tolerance.
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 3.0}]

# Ports, their clock and the arcs compared: setup and hold for inputs, late
# and early clock-to-output for outputs
set arcs {
  pass_in[0]   clk_fab  input
  pass_out[0]  clk_fab  output
  llr_data[0]  clk_core input
  ts_tdata[0]  clk_core output
  reg_wdata[0] clk_reg  input
  reg_rdata[0] clk_reg  output
}

# ---------------------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------------------
set handle [open $liberty]
set text [read $handle]
close $handle

foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
  set axes {}
  foreach number {1 2} {
    if {[regexp "variable_$number\\s*:\\s*(\\w+)\\s*;" $body -> variable]
        && [regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index]} {
      lappend axes $variable [split $index ,]
    }
  }
  set templates($name) $axes
}
if {![array size templates]} {
  error "handoff_arcs: no table templates in $liberty"
}

# The text of a group that opens at index start, braces included
proc group_text {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $index]
        }
      }
    }
  }
  error "handoff_arcs: unclosed group at character $start"
}

# Timing groups of a pin: {related_pin timing_type early tables}, where
# tables maps a table name to {template rows}. The writer puts early times in
# the groups that carry an sdf_cond.
proc pin_timing {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "handoff_arcs: no pin $pin in the Liberty view"
  }
  set body [group_text $text $start]
  set groups {}
  set at 0
  while {[set at [string first "timing()" $body $at]] >= 0} {
    set group [group_text $body $at]
    incr at [string length $group]
    set related ""
    set type ""
    regexp {related_pin\s*:\s*"([^"]*)"} $group -> related
    regexp {timing_type\s*:\s*(\w+)} $group -> type
    set tables {}
    foreach {- table template values} [regexp -all -inline {(\w+)\((\w+)\)\s*\{\s*values\(([^\)]*)\)} $group] {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
      dict set tables $table [list $template $rows]
    }
    lappend groups [list $related $type [regexp {sdf_cond} $group] $tables]
  }
  return $groups
}

# The capacitance that the view gives an output pin. It stands for the wire
# inside the block, and a timer counts it into the net's load at the top.
proc pin_capacitance {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0 || ![regexp {^\{[^\}]*?\s+capacitance\s*:\s*([0-9.]+)\s*;} [group_text $text $start] -> value]} {
    error "handoff_arcs: no capacitance for pin $pin in the Liberty view"
  }
  return $value
}

# Linear interpolation between the two nearest index points, beyond the ends
# too, as a timer does
proc interpolate {index value} {
  set last [expr {[llength $index] - 1}]
  set lower 0
  while {$lower < $last - 1 && $value > [lindex $index $lower+1]} {
    incr lower
  }
  set x0 [lindex $index $lower]
  set x1 [lindex $index $lower+1]
  return [list $lower [expr {($value - $x0) / double($x1 - $x0)}]]
}

# A table's value at the given axis values, a dict from variable name
proc table_value {template rows point} {
  set axes $::templates($template)
  if {[llength $axes] == 2} {
    lassign $axes variable index
    lassign [interpolate $index [dict get $point $variable]] lower share
    set row [lindex $rows 0]
    return [expr {[lindex $row $lower] + $share * ([lindex $row $lower+1] - [lindex $row $lower])}]
  }
  lassign $axes variable_1 index_1 variable_2 index_2
  lassign [interpolate $index_1 [dict get $point $variable_1]] row_lower row_share
  lassign [interpolate $index_2 [dict get $point $variable_2]] column_lower column_share
  set values {}
  foreach row [lrange $rows $row_lower $row_lower+1] {
    set low [lindex $row $column_lower]
    lappend values [expr {$low + $column_share * ([lindex $row $column_lower+1] - $low)}]
  }
  lassign $values low high
  return [expr {$low + $row_share * ($high - $low)}]
}

# ---------------------------------------------------------------------------
# Layout at one corner, with the full functional constraints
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

# The constraints go ahead of the parasitics, so that the output loads are
# in place when the port nets are reduced. The port delays then take their
# reference pins without wires, which moves slacks but no arc, because every
# arc is measured from the ports.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/dtmb_fec_func.sdc"}]
read_spef $spef

# Global cell-delay derates as the session holds them, from a written copy
# of its constraints. The view's delay arcs carry none, since the top derates
# the block's cell as it does every other, while the view's setup and hold
# arcs already hold them and the top leaves timing checks underated.
set handle [file tempfile written]
close $handle
write_sdc $written
set handle [open $written]
set constraints [split [read $handle] \n]
close $handle
file delete $written
set derate [dict create early 1.0 late 1.0]
foreach line [lsearch -all -inline -regexp $constraints {^\s*set_timing_derate\s}] {
  if {[string first "get_" $line] >= 0 || [regexp -- {-(net_delay|cell_check)\M} $line]} continue
  if {![regexp -- {^\s*set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
    error "handoff_arcs: unread derate line: $line"
  }
  dict set derate $side $value
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
# Each path of a report as {launch capture}: the lines up to the data
# arrival time and those after it, each line {description numbers}, with the
# time in the last number.
proc report_paths {args} {
  set command [list report_checks {*}$args -format full_clock_expanded -fields {slew} -digits 4 -group_path_count 1000]
  sta::with_output_to_variable text $command
  set paths {}
  foreach chunk [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    set side launch
    set sections [dict create launch {} capture {}]
    foreach line [split $chunk \n] {
      if {![regexp {^\s*((?:-?[0-9.]+\s+)+)([\^v]\s+)?(.*?)\s*$} $line -> numbers - description]} continue
      dict lappend sections $side [list $description $numbers]
      if {$description eq "data arrival time"} {
        set side capture
      }
      if {$description eq "data required time"} break
    }
    lappend paths [list [dict get $sections launch] [dict get $sections capture]]
  }
  return $paths
}

# The numbers of the first line whose description matches pattern
proc line_numbers {lines pattern} {
  foreach line $lines {
    if {[regexp $pattern [lindex $line 0]]} {
      return [lindex $line 1]
    }
  }
  return {}
}

# The numbers of the last pin, the capturing register's clock pin
proc last_pin {lines} {
  set found {}
  foreach line $lines {
    if {[regexp {^\S+ \(\S+\)$} [lindex $line 0]]} {
      set found [lindex $line 1]
    }
  }
  return $found
}

# Setup or hold at an input as the view defines it, from the port and the
# clock pin: data delay less clock latency plus the setup time, or clock
# latency less data delay plus the hold time. The worst endpoint counts.
proc input_arc {port clock check edge} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set found {}
  foreach path [report_paths -${edge}_from [get_ports $port] -path_delay $path_delay -unique_paths_to_endpoint] {
    lassign $path launch capture
    if {[line_numbers $capture "^clock $clock \\(rise edge\\)$"] eq ""} continue
    set library [line_numbers $capture "(library|clock gating) $check time"]
    if {$library eq ""} continue
    set data_port  [line_numbers $launch "^[regsub -all {[][]} $port {\\&}] \\(in\\)$"]
    set clock_port [line_numbers $capture "^$clock \\(in\\)$"]
    set data_end   [line_numbers $launch {^data arrival time$}]
    set clock_end  [last_pin $capture]
    if {$data_port eq "" || $clock_port eq "" || $clock_end eq ""} {
      error "handoff_arcs: unread path report from $port"
    }
    set data  [expr {[lindex $data_end end] - [lindex $data_port end]}]
    set latency [expr {[lindex $clock_end end] - [lindex $clock_port end]}]
    # The report subtracts the setup time from the required time and adds
    # the hold time to it.
    set margin [expr {$check eq "setup" ? -[lindex $library 0] : [lindex $library 0]}]
    set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
    if {$found eq "" || $value > [lindex $found 0]} {
      set found [list $value [lindex $clock_port 0] [lindex $data_port 0]]
    }
  }
  return $found
}

# Clock-to-output from the clock port to the output port, late or early
proc output_arc {port clock check edge} {
  set path_delay [expr {$check eq "late" ? "max" : "min"}]
  set found {}
  foreach path [report_paths -${edge}_to [get_ports $port] -path_delay $path_delay -endpoint_path_count 1000] {
    lassign $path launch capture
    if {[line_numbers $launch "^clock $clock \\(rise edge\\)$"] eq ""} continue
    set clock_port [line_numbers $launch "^$clock \\(in\\)$"]
    set out_port   [line_numbers $launch "^[regsub -all {[][]} $port {\\&}] \\(out\\)$"]
    if {$clock_port eq "" || $out_port eq ""} {
      error "handoff_arcs: unread path report to $port"
    }
    set value [expr {[lindex $out_port end] - [lindex $clock_port end]}]
    if {$found eq "" || ($check eq "late" ? $value > [lindex $found 0] : $value < [lindex $found 0])} {
      set found [list $value [lindex $clock_port 0]]
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# Each arc is looked up at the slews and load that the layout's timing sees
# at the ports. Differences over 1 ps are marked, and any over the tolerance
# fails.
set rows {}
set worst 0.0
foreach {port clock kind} $arcs {
  set groups [pin_timing $text $port]
  set checks [expr {$kind eq "input" ? {setup hold} : {late early}}]
  foreach check $checks {
    foreach edge {rise fall} {
      set arc "$port $check $edge"
      if {$kind eq "input"} {
        set type ${check}_rising
        set early 0
        set table [expr {$edge eq "rise" ? "rise_constraint" : "fall_constraint"}]
        set factor 1.0
        set timed [input_arc $port $clock $check $edge]
        lassign $timed measured clock_slew data_slew
        set point [dict create related_pin_transition $clock_slew constrained_pin_transition $data_slew]
        set load ""
      } else {
        set type rising_edge
        set early [expr {$check eq "early"}]
        set table [expr {$edge eq "rise" ? "cell_rise" : "cell_fall"}]
        set factor [dict get $derate $check]
        set timed [output_arc $port $clock $check $edge]
        lassign $timed measured clock_slew
        set data_slew ""
        set outside [expr {1e15 * ([sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max])}]
        set load [expr {$outside + [pin_capacitance $text $port]}]
        set point [dict create input_net_transition $clock_slew total_output_net_capacitance $load]
      }
      if {$timed eq ""} {
        lappend faults "$arc: no timed path"
        continue
      }
      set matches [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $groups $clock] $type]
      set matches [lsearch -all -inline -exact -index 2 $matches $early]
      if {[llength $matches] != 1 || ![dict exists [lindex $matches 0 3] $table]} {
        lappend faults "$arc: [llength $matches] $type groups to $clock in the view"
        continue
      }
      lassign [dict get [lindex $matches 0 3] $table] template values
      set modelled [table_value $template $values $point]
      set at_top [expr {$modelled * $factor}]
      set difference [expr {$at_top - $measured}]
      set worst [expr {max($worst, abs($difference))}]
      if {abs($difference) > $tolerance} {
        lappend faults [format "%s: %.2f ps from the view, %.2f ps on the layout" $arc $at_top $measured]
      }
      lappend rows [list $port $clock $check $edge $modelled $factor $at_top $measured $difference $clock_slew $data_slew $load]
    }
  }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
puts "design       $design at $corner"
puts "view         $liberty"
puts "parasitics   $spef"
puts "derates      early [dict get $derate early], late [dict get $derate late] on delay arcs"
puts [format "%-13s %-9s %-6s %-5s %8s %7s %8s %8s %7s  %6s %6s %6s" \
        port clock arc data view derate "at top" layout diff clock data load]
foreach row $rows {
  lassign $row port clock check edge modelled factor at_top measured difference clock_slew data_slew load
  set mark [expr {abs($difference) > 1.0 ? "*" : ""}]
  set data_slew [if {$data_slew eq ""} { string cat - } else { format %.2f $data_slew }]
  set load [if {$load eq ""} { string cat - } else { format %.2f $load }]
  puts [format "%-13s %-9s %-6s %-5s %8.2f %7.3f %8.2f %8.2f %7.2f%1s %6.2f %6s %6s" \
          $port $clock $check $edge $modelled $factor $at_top $measured $difference $mark $clock_slew $data_slew $load]
}
puts "times and slews at the ports in ps, load in fF with the view's pin capacitance; * over 1 ps"
if {[llength $faults]} {
  puts [join $faults \n]
  puts [format "handoff_arcs: FAIL, %d faults over %d arcs (tolerance %.1f ps)" [llength $faults] [llength $rows] $tolerance]
  exit 1
}
puts [format "handoff_arcs: PASS, %d arcs within %.1f ps, largest difference %.2f ps" [llength $rows] $tolerance $worst]
