# ---------------------------------------------------------------------------
# stage_checks.tcl : constraint, macro and supply checks of a placed stage
# ---------------------------------------------------------------------------

set faults {}

# Constraints
# Every endpoint must be timed; names that match nothing have already stopped the run when the SDC was read.
with_output_to_variable setup_report { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $setup_report] ne ""} {
  lappend faults "constraints: [string trim $setup_report]"
}

# Macros inside the core, on the site grid, apart from each other
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend faults "macro [$inst getName] is off the site grid"
  }
  if {![$inst isFixed]} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$kind eq "POWER" ? "VDD" : "VSS"}]} {
      incr unconnected
      if {$unconnected <= 10} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its net" }
    }
  }
}
if {$unconnected > 10} { lappend faults "[expr {$unconnected - 10}] more supply pins are not on their nets" }
# Cells are legal in the rows only after detailed placement, so the grid's own shapes are checked here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "grid $net: $message" }
}

if {[llength $faults]} {
  puts [join $faults \n]
  error "stage checks failed: [llength $faults] faults"
}
puts "stage checks: constraints, macros and supplies clean"
