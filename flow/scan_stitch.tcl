# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and the scan-enable tree
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
read_sdc $flow_sdc

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  global source_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {![info exists source_of_net($name)]} {
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set inst [$candidate getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input ne "NULL"} { set source [clock_source $input] }
      }
    }
    set source_of_net($name) $source
  }
  return $source_of_net($name)
}

# Centre of an instance in um
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Scan flip-flops by domain
# ---------------------------------------------------------------------------
# A synchronizer's first stage is always followed in its chain by its second stage, so that it feeds no other
# flip-flop and no chain ends on it. The second stage has the first's name with stage2 for stage1.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chain_clocks $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source', which has no chain"
  }
  dict set flops [$inst getName] $source
}

set followers {}
dict for {name source} $flops {
  if {![string match $synchronizer_first_stages $name]} continue
  set at      [string last stage1 $name]
  set pattern [string range $name 0 [expr {$at - 1}]]stage2[lindex [split [string range $name [expr {$at + 6}] end] \$] 0]
  set partner [lsearch -inline -all [dict keys $flops] [string map {[ \\[ ] \\]} $pattern]*]
  if {[llength $partner] != 1} { error "scan_stitch: no single second stage for $name" }
  dict set followers $name [lindex $partner 0]
}
if {![dict size $followers]} { error "scan_stitch: no synchronizer matches $synchronizer_first_stages" }
set seconds [dict values $followers]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Each domain's flip-flops are cut into horizontal bands, one per chain, by
# count. A chain starts at the east edge, runs west through the lower half of
# its band and comes back east through the upper half, so both of its ports
# lie on the east edge.
set chain_report {}
dict for {clock chains} $scan_chain_clocks {
  set units {}
  dict for {name source} $flops {
    if {$source ne $clock || $name in $seconds} continue
    lappend units [list $name {*}[centre [$block findInst $name]]]
  }
  set units [lsort -real -index 2 $units]
  set count [llength $units]
  set chain_count [llength $chains]

  for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $count / $chain_count}]
    set last  [expr {($band + 1) * $count / $chain_count - 1}]
    set members [lrange $units $first $last]
    set middle  [expr {[llength $members] / 2}]
    set outward [lsort -real -decreasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set inward  [lsort -real -increasing -index 1 [lrange $members $middle end]]

    set order {}
    foreach unit [concat $outward $inward] {
      set name [lindex $unit 0]
      lappend order $name
      if {[dict exists $followers $name]} { lappend order [dict get $followers $name] }
    }

    set chain [lindex $chains $band]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the tie cell goes and the last flip-flop drives the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
    $port connect $previous
    lappend chain_report [format "chain %d  %-8s %6d flip-flops  %s .. %s" $chain $clock \
                            [llength $order] [lindex $order 0] [lindex $order end]]
  }
}

# ---------------------------------------------------------------------------
# Scan-enable tree
# ---------------------------------------------------------------------------
# Leaf buffers drive the scan-enable pins of one bin each, branch buffers
# drive the leaves of a block of bins, and the port drives the branches.
set scan_enable [[$block findBTerm scan_en] getNet]
set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]

proc build_level {net pins bin_size cell prefix} {
  global block db dbu core_x core_y
  set bins {}
  foreach iterm $pins {
    lassign [centre [$iterm getInst]] x y
    set key [list [expr {int(($x - $core_x) / $bin_size)}] [expr {int(($y - $core_y) / $bin_size)}]]
    dict lappend bins $key [list $iterm $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $bins {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    set buffer [odb::dbInst_create $block [$db findMaster $cell] "${prefix}_$index"]
    set output [odb::dbNet_create $block "${prefix}_net_$index"]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# Buffers and inverter pairs that placement put on scan_en are taken out,
# and their loads join the port's net again.
set sinks   {}
set removed {}
set pending [list $scan_enable 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name kind]} {
      lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lappend removed $inst
    } elseif {$inverted || ![regexp {^(SDFH|ICG)} $master_name] || [[$iterm getMTerm] getName] ne "SE"} {
      error "scan_stitch: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan-enable pin"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $scan_enable
}

set leaves   [build_level $scan_enable $sinks  $scan_leaf_bin   $scan_buffer scan_enable_leaf]
set branches [build_level $scan_enable $leaves $scan_branch_bin $scan_buffer scan_enable_branch]
puts "scan_stitch: scan_en drives [llength $branches] branch and [llength $leaves] leaf buffers\
      for [llength $sinks] pins"

global_connect

set handle [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
puts $handle [join $chain_report \n]
close $handle
puts [join $chain_report \n]

source flow/stage_checks.tcl

write_db $::env(FLOW_OUTPUT)
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
