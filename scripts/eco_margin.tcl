# ---------------------------------------------------------------------------
# eco_margin.tcl : setup loss and free area for the kit update
# ---------------------------------------------------------------------------

source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(CHECK_DESIGN)
set_thread_count $threads

# The reserve that the frozen design keeps for the ECO
foreach {name variable} {margin_ps ECO_SETUP_MARGIN reserve_um2 ECO_FREE_AREA} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    puts "eco_margin: FAIL, $variable is not set to a number"
    exit 1
  }
  set $name $::env($variable)
}

# ---------------------------------------------------------------------------
# Views at SS
# ---------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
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
read_sdc constraints/dtmb_fec_func.sdc

# ---------------------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------------------
# The per-layer estimate needs routes, since the placement estimate uses one
# blended wire RC. The routes stay the same for both timings. The clocks are
# still ideal nets of thousands of pins, so nets of over 1,000 pins are not
# routed. Five passes against overflow are enough for an estimate, and the
# overflow that remains is reported.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_iterations 5 -skip_large_fanout_nets 1000 -verbose

proc setup_figures {} {
  estimate_parasitics -global_routing
  set figures [dict create tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  foreach clock {clk_core clk_fab clk_reg} {
    set path_end [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} { error "eco_margin: no setup path in the group $clock" }
    dict set figures $clock [sta::time_sta_ui [$path_end slack]]
  }
  return $figures
}

# ---------------------------------------------------------------------------
# Timing with the platform's layer RC, then with the update's capacitance
# ---------------------------------------------------------------------------
source $platform_dir/setRC.tcl
set before [setup_figures]

# M1 to M5 carry 10% more capacitance and M6 and M7 5% more, scaled from the
# platform's own figures. Resistance stays as it is.
set factor {M1 1.10 M2 1.10 M3 1.10 M4 1.10 M5 1.10 M6 1.05 M7 1.05}
set handle [open $platform_dir/setRC.tcl]
set scaled {}
while {[gets $handle line] >= 0} {
  if {![regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} continue
  if {![dict exists $factor $layer]} continue
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * [dict get $factor $layer]}]
  lappend scaled [format "%s %.5f to %.5f" $layer $capacitance [expr {$capacitance * [dict get $factor $layer]}]]
}
close $handle
if {[llength $scaled] != [dict size $factor]} {
  puts "eco_margin: FAIL, [llength $scaled] of [dict size $factor] layers found in the platform's RC"
  exit 1
}
set after [setup_figures]

# ---------------------------------------------------------------------------
# Free placement area
# ---------------------------------------------------------------------------
# Row area left after every placed standard cell, taps included
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * double([$site getWidth]) * [$site getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area [expr {$row_area - $cell_area}]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
puts "design       $design (global-route estimate, ideal clocks)"
puts "capacitance  [join $scaled {, }] fF/um"
puts [format "%-10s %10s %10s %8s" "setup" "platform" "update" "loss"]
set loss 0.0
foreach figure {clk_core clk_fab clk_reg tns} {
  set change [expr {[dict get $before $figure] - [dict get $after $figure]}]
  if {$figure ne "tns"} { set loss [expr {max($loss, $change)}] }
  puts [format "%-10s %8.1f ps %8.1f ps %5.1f ps" $figure [dict get $before $figure] [dict get $after $figure] $change]
}
puts [format "rows %.0f um2, cells %.0f um2, free %.0f um2 (%.1f%% of the rows)" \
        $row_area $cell_area $free_area [expr {100.0 * $free_area / $row_area}]]

set faults {}
if {$loss > $margin_ps} {
  lappend faults [format "the update costs %.1f ps of setup, the margin is %s ps" $loss $margin_ps]
}
if {$free_area < $reserve_um2} {
  lappend faults [format "%.0f um2 of rows are free, the reserve is %s um2" $free_area $reserve_um2]
}
if {[llength $faults]} {
  puts "eco_margin: FAIL, [join $faults {; }]"
  exit 1
}
puts [format "eco_margin: PASS, setup loss %.1f ps within %s ps, %.0f um2 free of %s um2 kept" \
        $loss $margin_ps $free_area $reserve_um2]
