# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, rows, taps, pins and regions
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_verilog $::env(FLOW_NETLIST)
link_design $top_module
read_sdc $flow_sdc

# Outline
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Macros, found by master and instance path
# ---------------------------------------------------------------------------
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  switch -regexp -matchvar found -- "[$master getName] $name" {
    {^fakeram7_64x256 .*u_pm([0-3])\.u_macro$}  { dict set memories pm [lindex $found 1] $name }
    {^fakeram_256x128 .*u_cm([0-3])\.u_macro$}  { dict set memories cm [lindex $found 1] $name }
    {^fakeram_256x128 .*u_hd([01])\.u_macro$}   { dict set memories hd [lindex $found 1] $name }
    default { error "floorplan: macro $name ([$master getName]) has no place in the plan" }
  }
}
foreach {kind count} {pm 4 cm 4 hd 2} {
  if {![dict exists $memories $kind] || [dict size [dict get $memories $kind]] != $count} {
    error "floorplan: expected $count $kind macros"
  }
}

set pm_height 46.8
set cm_height 84.0

# Stacked macros stand 0.96 um (20 M4 tracks) apart. Their pins run to within
# 48 nm of the macro edge, and between abutting macros the router cannot
# reach the edge pin without breaking spacing to the neighbour's obstruction.
set stack_gap 0.96
set pm_pitch  [expr {$pm_height + $stack_gap}]
set cm_pitch  [expr {$cm_height + $stack_gap}]

# PM0 to PM3 stacked south to north, pins east into the rotator
for {set index 0} {$index < 4} {incr index} {
  place_macro -macro_name [dict get $memories pm $index] -orientation MY \
    -location [list [expr {$core_margin + $pm_column_x}] \
                    [expr {$core_margin + $pm_column_y + $index * $pm_pitch}]]
}

# CM0 and CM1 in the west column, CM2 and CM3 in the east one, pins west
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$index < 2 ? $cm_west_x : $cm_east_x}]
  place_macro -macro_name [dict get $memories cm $index] -orientation R0 \
    -location [list [expr {$core_margin + $x}] \
                    [expr {$core_margin + $cm_y + ($index % 2) * $cm_pitch}]]
}

# HD0 and HD1 near the east edge, pins east into the output stage
for {set index 0} {$index < 2} {incr index} {
  place_macro -macro_name [dict get $memories hd $index] -orientation MY \
    -location [list [expr {$core_margin + $hd_x}] \
                    [expr {$core_margin + $hd_y + $index * $cm_pitch}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
# This also empties the routing channel between the two CM columns.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ---------------------------------------------------------------------------
# Pins, from the pin-order file
# ---------------------------------------------------------------------------
set pm_low  [expr {1e9}]
set pm_high [expr {-1e9}]
foreach name [dict values [dict get $memories pm]] {
  set box [[$block findInst $name] getBBox]
  set pm_low  [expr {min($pm_low,  [$box xMin] / double($dbu))}]
  set pm_high [expr {max($pm_high, [$box xMax] / double($dbu))}]
}

set placed_ports {}
set group_specs {}
set handle [open $pin_order_file]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "group"} {
    if {[lindex $line 2] eq "pm_column"} {
      set span   [list $pm_low $pm_high]
      set layers [lrange $line 3 end]
    } else {
      set span   [lrange $line 2 3]
      set layers [lrange $line 4 end]
    }
    lappend group_specs [list [lindex $line 1] $span $layers {}]
    continue
  }
  if {[regexp {^(.*)\[\*\]$} $line -> bus]} {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        lappend bits [list $bit [$bterm getName]]
      }
    }
    set names [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  } else {
    set names [list $line]
  }
  if {![llength $names] || [$block findBTerm [lindex $names 0]] eq "NULL"} {
    error "floorplan: $pin_order_file names $line, which is no port"
  }
  set last [lindex $group_specs end]
  lset group_specs end 3 [concat [lindex $last 3] $names]
}
close $handle

foreach spec $group_specs {
  lassign $spec edge span layers names
  lassign $span low high
  set count [llength $names]
  set step  [expr {($high - $low) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    set name [lindex $names $index]
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    dict set placed_ports $name $edge
  }
}

foreach bterm [$block getBTerms] {
  if {![dict exists $placed_ports [$bterm getName]]} {
    error "floorplan: port [$bterm getName] is missing from $pin_order_file"
  }
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
proc make_region {name box patterns} {
  global block dbu core_margin
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { expr {round(($value + $core_margin) * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} { error "floorplan: no instance matches region $name ($patterns)" }
  puts "floorplan: region $name holds $members instances"
}

make_region datapath $datapath_region $datapath_cells

# Pass-through stage 1 in the rows south of PM0, stage 2 in those north of PM3
set pass_x1 [expr {$pm_low - $core_margin - $macro_halo}]
set pass_x2 [expr {$pm_high - $core_margin + $macro_halo}]
make_region pass_first [list $pass_x1 0.0 $pass_x2 [expr {$pm_column_y - $macro_halo}]] $pass_first_cells
make_region pass_last [list $pass_x1 [expr {$pm_column_y + 4 * $pm_height + 3 * $stack_gap + $macro_halo}] \
                            $pass_x2 $core_height] $pass_last_cells

write_db $::env(FLOW_OUTPUT)
