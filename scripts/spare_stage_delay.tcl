# ---------------------------------------------------------------------------
# spare_stage_delay.tcl : delay of one added spare stage at SS
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner       [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set output_dir   [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/spare_stage"}]
set driver_cell  [expr {[info exists ::env(SPARE_DRIVER)] ? $::env(SPARE_DRIVER) : "NAND2x1"}]
set derate       1.05
set lengths      {0 5 10 15 20 25 30 40 50 60}
set spare_vts    {LVT RVT}
file mkdir $output_dir

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Liberty only warns of timing groups on output pins, which are unused here.
suppress_msg 1212
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
array set vt_suffix {LVT L RVT R}

# ---------------------------------------------------------------------------
# M2 resistance and capacitance per um
# ---------------------------------------------------------------------------
# The layer RC file is a list of set_layer_rc commands for a database, which
# this session does not hold, so the M2 line is read as text.
set layer_rc [expr {[info exists ::env(CHECK_KIT)] ? "$::env(CHECK_KIT)/setRC.tcl" : "$platform_dir/setRC.tcl"}]
set handle [open $layer_rc]
set layer_text [read $handle]
close $handle
set pattern {set_layer_rc\s+-layer\s+M2\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)}
if {![regexp $pattern $layer_text -> resistance_per_um capacitance_per_um]} {
  puts "spare_stage_delay: FAIL, no M2 line in $layer_rc"
  exit 1
}
set resistance_per_um [expr {double($resistance_per_um)}]
set capacitance_per_um [expr {double($capacitance_per_um)}]

# ---------------------------------------------------------------------------
# Test netlist
# ---------------------------------------------------------------------------
# The base path is driver, receiver and load with no wire between them. Each
# detour copy puts a spare NAND2x1 between driver and receiver, with half of
# the detour wire on the way out and half on the way back. The B input of
# every NAND2 is tied high, so each one inverts its A input.
set driver  ${driver_cell}_ASAP7_75t_L
set nand    NAND2x1_ASAP7_75t_L
if {[string match INV* $driver_cell]} {
  set driver_pins {.A(%s), .Y(%s)}
} else {
  set driver_pins {.A(%s), .B(1'b1), .Y(%s)}
}
proc instance {cell name pins input output} {
  return "  $cell $name ([format $pins $input $output]);"
}
set nand_pins {.A(%s), .B(1'b1), .Y(%s)}

set ports {base_in}
set lines {}
lappend lines "  wire base_driven, base_received, base_loaded;"
lappend lines [instance $driver base_driver $driver_pins base_in base_driven]
lappend lines [instance $nand base_receiver $nand_pins base_driven base_received]
lappend lines [instance $nand base_load $nand_pins base_received base_loaded]
foreach vt $spare_vts {
  foreach length $lengths {
    set copy detour_${vt}_${length}
    set spare NAND2x1_ASAP7_75t_$vt_suffix($vt)
    lappend ports ${copy}_in
    lappend lines "  wire ${copy}_out, ${copy}_back, ${copy}_received, ${copy}_loaded;"
    lappend lines [instance $driver ${copy}_driver $driver_pins ${copy}_in ${copy}_out]
    lappend lines [instance $spare ${copy}_spare $nand_pins ${copy}_out ${copy}_back]
    lappend lines [instance $nand ${copy}_receiver $nand_pins ${copy}_back ${copy}_received]
    lappend lines [instance $nand ${copy}_load $nand_pins ${copy}_received ${copy}_loaded]
  }
}
set netlist $output_dir/spare_stage.v
set handle [open $netlist w]
puts $handle "module spare_stage ([join $ports {, }]);"
puts $handle "  input [join $ports {, }];"
puts $handle [join $lines \n]
puts $handle "endmodule"
close $handle

# ---------------------------------------------------------------------------
# Wire parasitics
# ---------------------------------------------------------------------------
# Each leg of a detour is a distributed RC line of one segment per um, with
# half a segment's capacitance at each end. Vias are left out.
proc leg {handle net from to length} {
  global resistance_per_um capacitance_per_um
  if {$length == 0} return
  set segments [expr {max(1, int(ceil($length)))}]
  set resistance [expr {$resistance_per_um * $length / $segments}]
  set capacitance [expr {$capacitance_per_um * $length / $segments}]
  set nodes [list $from]
  for {set index 1} {$index < $segments} {incr index} { lappend nodes $net:$index }
  lappend nodes $to
  puts $handle "\n*D_NET $net [format %.6f [expr {$capacitance * $segments}]]"
  puts $handle "*CONN\n*I $from O\n*I $to I"
  puts $handle "*CAP"
  set count 0
  foreach node $nodes {
    set share [expr {($node eq $from || $node eq $to) ? 0.5 : 1.0}]
    puts $handle "[incr count] $node [format %.6f [expr {$share * $capacitance}]]"
  }
  puts $handle "*RES"
  for {set index 0} {$index < $segments} {incr index} {
    puts $handle "[expr {$index + 1}] [lindex $nodes $index] [lindex $nodes [expr {$index + 1}]] [format %.6f $resistance]"
  }
  puts $handle "*END"
}

set spef $output_dir/spare_stage.spef
set handle [open $spef w]
puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_stage\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"spare_stage_delay.tcl\""
puts $handle "*VERSION \"1\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY"
foreach vt $spare_vts {
  foreach length $lengths {
    set copy detour_${vt}_${length}
    set one_way [expr {$length / 2.0}]
    leg $handle ${copy}_out ${copy}_driver:Y ${copy}_spare:A $one_way
    leg $handle ${copy}_back ${copy}_spare:Y ${copy}_receiver:A $one_way
  }
}
close $handle

# OpenROAD links through its database, which needs the LEF views; sta
# links from Liberty alone.
if {[info commands read_lef] ne ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
read_verilog $netlist
link_design spare_stage
read_spef $spef

# ---------------------------------------------------------------------------
# Input slew
# ---------------------------------------------------------------------------
# The driver's input gets the driver's own output slew on the base path, found
# by repeating until it settles.
create_clock -name virtual -period 10000
set_input_delay 0 -clock virtual [all_inputs]
set slew_rise 20.0
set slew_fall 20.0
for {set round 0} {$round < 20} {incr round} {
  set_input_transition -rise $slew_rise [all_inputs]
  set_input_transition -fall $slew_fall [all_inputs]
  set next_rise [get_property [get_pins base_receiver/A] slew_max_rise]
  set next_fall [get_property [get_pins base_receiver/A] slew_max_fall]
  set change [expr {abs($next_rise - $slew_rise) + abs($next_fall - $slew_fall)}]
  set slew_rise $next_rise
  set slew_fall $next_fall
  if {$change < 0.01} break
}
set_input_transition -rise $slew_rise [all_inputs]
set_input_transition -fall $slew_fall [all_inputs]

# ---------------------------------------------------------------------------
# Added delay by detour length
# ---------------------------------------------------------------------------
# For each edge at the driver's output: the driver's extra delay (arrival at
# the spare's input against the base receiver's input), the spare stage
# (spare input to receiver input, its return wire included) and the change
# of the receiver's own delay from its new input slew.
proc arrival {pin edge} {
  return [get_property [get_pins $pin] arrival_max_$edge]
}
proc opposite {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}
proc receiver_delay {prefix edge} {
  return [expr {[arrival ${prefix}_receiver/Y [opposite $edge]] - [arrival ${prefix}_receiver/A $edge]}]
}

puts "spare stage at $corner, driver $driver, receiver and load $nand"
puts [format "M2 from %s: %.6f kohm/um (%.1f ohm/um), %.6f fF/um" \
  $layer_rc $resistance_per_um [expr {1000 * $resistance_per_um}] $capacitance_per_um]
puts [format "input slew at the driver: rise %.1f ps, fall %.1f ps (driver's own output slew, no wire)" \
  $slew_rise $slew_fall]
puts "detour = total wire, out and back, half each way; edge = driver output edge; OCV factor $derate"
set row_format "%8s %6s %8s %8s %8s %8s %8s %8s %10s %10s"
foreach vt $spare_vts {
  puts ""
  puts "spare NAND2x1_ASAP7_75t_$vt_suffix($vt)"
  puts [format $row_format "detour" "edge" "wire C" "wire R" "driver" "spare" "receiver" "sum" "sum x1.05" "all x1.05"]
  puts [format $row_format "um" "" "fF" "ohm" "ps" "ps" "ps" "ps" "ps" "ps"]
  foreach length $lengths {
    set copy detour_${vt}_${length}
    set worst_sum 0
    set worst_all 0
    foreach edge {fall rise} {
      set back [opposite $edge]
      set driver_extra [expr {[arrival ${copy}_spare/A $edge] - [arrival base_receiver/A $edge]}]
      set spare_stage [expr {[arrival ${copy}_receiver/A $back] - [arrival ${copy}_spare/A $edge]}]
      set receiver_change [expr {[receiver_delay $copy $back] - [receiver_delay base $back]}]
      set sum [expr {$driver_extra + $spare_stage}]
      set all [expr {$sum + $receiver_change}]
      set worst_sum [expr {max($worst_sum, $derate * $sum)}]
      set worst_all [expr {max($worst_all, $derate * $all)}]
      puts [format "%8d %6s %8.2f %8.0f %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" \
        $length $edge [expr {$capacitance_per_um * $length}] [expr {1000 * $resistance_per_um * $length}] \
        $driver_extra $spare_stage $receiver_change $sum [expr {$derate * $sum}] [expr {$derate * $all}]]
    }
    set worst($vt,$length) [list $worst_sum $worst_all]
  }
}

puts ""
puts "worse edge, x1.05 (ps)"
puts [format "%8s %10s %10s %10s %10s" "detour" "LVT sum" "LVT all" "RVT sum" "RVT all"]
foreach length $lengths {
  puts [format "%8d %10.1f %10.1f %10.1f %10.1f" $length {*}$worst(LVT,$length) {*}$worst(RVT,$length)]
}
puts "spare_stage_delay: done"
