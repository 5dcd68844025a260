# ---------------------------------------------------------------------------
# control_endpoints.tcl : setup slack of the control units' endpoints
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(CHECK_DESIGN)
set corner       [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ---------------------------------------------------------------------------
# Views, layout and constraints
# ---------------------------------------------------------------------------
# Liberty only warns of timing groups on output pins, which are unused here.
suppress_message STA 1212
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

# The SPEF goes before the constraints, so that the port delays take their
# reference pins from the mean clock arrival on the extracted wires.
set layer_rc [expr {[info exists ::env(CHECK_KIT)] ? "$::env(CHECK_KIT)/setRC.tcl" : "$platform_dir/setRC.tcl"}]
source $layer_rc
set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# ---------------------------------------------------------------------------
# Agreement with sign-off
# ---------------------------------------------------------------------------
set worst_path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1]
set worst_core [sta::time_sta_ui [$worst_path slack]]
puts "design       $design (SPEF $::env(CHECK_SPEF), corner $corner, SDC $::env(CHECK_SDC))"
puts [format "worst clk_core setup slack %.1f ps at %s" $worst_core [get_full_name [$worst_path pin]]]
if {[info exists ::env(CHECK_EXPECTED)]} {
  set difference [expr {$worst_core - $::env(CHECK_EXPECTED)}]
  puts [format "sign-off figure %.1f ps, difference %.1f ps" $::env(CHECK_EXPECTED) $difference]
  if {abs($difference) > 0.1} {
    puts "control_endpoints: FAIL, worst clk_core slack differs from sign-off's"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Endpoints by unit
# ---------------------------------------------------------------------------
# The ECO copies of a unit (eco2_ prefix) count with the unit. A scan input
# is kept apart, since in functional mode it only sees the chain.
set units {
  "register file"   u_reg_file.
  "ingest context"  u_ingest.u_context
  "layer scheduler" u_decoder.u_scheduler
  "output stage"    u_output.
  "BCH log"         u_bch_log
}
set bins {40 60 80 100 150}
set bin_names {"< 40" "40-60" "60-80" "80-100" "100-150" ">= 150"}

proc bin_of {slack} {
  set index 0
  foreach bound $::bins {
    if {$slack < $bound} { return $index }
    incr index
  }
  return $index
}

foreach {unit prefix} $units {
  set data($unit) {}
  set scan($unit) {}
  set unclocked($unit) 0
}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set owner ""
  foreach {unit prefix} $units {
    if {[string match $prefix* $name] || [string match eco2_$prefix* $name]} { set owner $unit }
  }
  if {$owner eq ""} continue
  set pin_name [get_property $pin lib_pin_name]
  if {$pin_name eq "SE"} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    incr unclocked($owner)
    continue
  }
  if {$pin_name eq "SI"} {
    lappend scan($owner) [list $name $slack]
  } else {
    lappend data($owner) [list $name $slack]
  }
}

# ---------------------------------------------------------------------------
# Bins
# ---------------------------------------------------------------------------
proc bin_row {label endpoints} {
  set counts [lrepeat [expr {[llength $::bins] + 1}] 0]
  set worst ""
  foreach endpoint $endpoints {
    set slack [lindex $endpoint 1]
    set index [bin_of $slack]
    lset counts $index [expr {[lindex $counts $index] + 1}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  return [format "%-18s %7s %7s %7s %7s %7s %7s %7d %8s" $label {*}$counts [llength $endpoints] $worst]
}

set header [format "%-18s %7s %7s %7s %7s %7s %7s %7s %8s" "" {*}$bin_names total worst]
puts ""
puts "setup slack of data endpoints (D), ps"
puts $header
set all_data {}
set all_scan {}
foreach {unit prefix} $units {
  puts [bin_row $unit $data($unit)]
  set all_data [concat $all_data $data($unit)]
  set all_scan [concat $all_scan $scan($unit)]
}
puts [bin_row total $all_data]

puts ""
puts "setup slack of scan inputs (SI), ps"
puts $header
foreach {unit prefix} $units {
  puts [bin_row $unit $scan($unit)]
}
puts [bin_row total $all_scan]

puts ""
puts "register pins without a timed path (SE left out)"
foreach {unit prefix} $units {
  puts [format "%-18s %7d" $unit $unclocked($unit)]
}

# ---------------------------------------------------------------------------
# Worst data endpoints
# ---------------------------------------------------------------------------
foreach {unit prefix} $units {
  puts ""
  puts "ten worst data endpoints, $unit"
  foreach endpoint [lrange [lsort -real -index 1 $data($unit)] 0 9] {
    puts [format "  %8.1f  %s" [lindex $endpoint 1] [lindex $endpoint 0]]
  }
}

# Every endpoint in one file for the specification's table
if {[info exists ::env(CHECK_OUT)]} {
  set handle [open $::env(CHECK_OUT) w]
  puts $handle "unit\tpin\tsetup_slack_ps"
  foreach {unit prefix} $units {
    foreach endpoint [lsort -real -index 1 [concat $data($unit) $scan($unit)]] {
      puts $handle "$unit\t[lindex $endpoint 0]\t[format %.1f [lindex $endpoint 1]]"
    }
  }
  close $handle
}
puts "control_endpoints: done"
