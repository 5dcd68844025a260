# ---------------------------------------------------------------------------
# check_passthrough.tcl : pass-through edge budgets at SS and FF
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(CHECK_DESIGN)
set faults       {}

# ---------------------------------------------------------------------------
# Views: SS for setup, FF for hold
# ---------------------------------------------------------------------------
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  # The macros have a typical view only
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $design

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# A routed layout is extracted with the kit's rules and has its clock tree;
# a placed one gets the placement estimate and ideal clocks.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The kit-update ECO names its own layer RC and extraction rules.
set layer_rc $platform_dir/setRC.tcl
set rules    $platform_dir/rcx_patterns.rules
if {[info exists ::env(CHECK_KIT)]} {
  set layer_rc $::env(CHECK_KIT)/setRC.tcl
  set rules    $::env(CHECK_KIT)/rcx_patterns.rules
}
puts "check_passthrough: layer RC $layer_rc, extraction rules $rules"
source $layer_rc
set ::clock_tree_built $routed
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/dtmb_fec_func.sdc"}]
if {$routed} {
  # The one set of rules serves both corners. Each corner reads the written
  # SPEF, so that both are timed on the same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(CHECK_SPEF)
  read_spef -corner ss $::env(CHECK_SPEF)
  read_spef -corner ff $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ---------------------------------------------------------------------------
# Paths through each edge
# ---------------------------------------------------------------------------
# Every pass_in bit must reach a first-stage register and every pass_out bit
# must come from a second-stage register, with 288 paths each way. A path
# lists its pins from the endpoint back to the clock source.
set bits 288
set results {}
foreach {edge ports start_pattern end_pattern} {
  in  pass_in*  {^pass_in\[\d+\]$}                    {^u_pass_pipe\.stage1\[\d+\]\S*/D$}
  out pass_out* {^u_pass_pipe\.stage2\[\d+\]\S*/CLK$} {^pass_out\[\d+\]$}
} {
  foreach {corner check} {ss max ss min ff min} {
    set options [list -path_delay $check -scenes $corner -group_path_count [expr {4 * $bits}] \
                   -endpoint_path_count 1 -unconstrained [expr {$edge eq "in" ? "-from" : "-to"}] [get_ports $ports]]
    set worst ""
    set count 0
    foreach path_end [find_timing_paths {*}$options] {
      set pins  [lmap pin [[$path_end path] pins] { get_full_name $pin }]
      set start [lsearch -regexp -inline $pins $start_pattern]
      set end   [lindex $pins 0]
      if {$start eq "" || ![regexp $end_pattern $end]} {
        lappend faults "$edge $corner: path [lindex $pins end] to $end leaves the pass-through stages"
        continue
      }
      if {[$path_end is_unconstrained]} {
        lappend faults "$edge $corner: $start to $end is unconstrained"
        continue
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst      $slack
        set worst_path "$start to $end"
      }
      incr count
    }
    if {$count != $bits} {
      lappend faults "$edge $corner: $count timed paths, the bus has $bits"
    }
    set worst_slack($edge,$corner,$check) $worst
    if {$worst ne "" && $worst < 0} {
      lappend faults [format "%s %s: %s misses by %.1f ps" $edge $corner $worst_path [expr {-$worst}]]
    }
    lappend results [format "%-4s %-3s %-5s %4d paths  worst slack %s" $edge $corner \
                       [expr {$check eq "max" ? "setup" : "hold"}] $count \
                       [expr {$worst eq "" ? "none" : [format "%7.1f ps" $worst]}]]
  }
}

# ---------------------------------------------------------------------------
# Hop between two instances
# ---------------------------------------------------------------------------
# Stage 2 of one instance feeds stage 1 of the next, so the top has the
# 1,225 ps after setup uncertainty less what both edges use inside the block
# (575 ps less each setup margin at SS). For hold, clk_fab may reach the next
# instance by the sum of both hold margins at FF later. The integration notes
# give the chip both figures for each level, to 0.1 ps, and the layout must
# leave at least them. A placed layout has ideal clocks, so it is not compared.
set hop_limit      [expr {[info exists ::env(CHECK_HOP)] ? $::env(CHECK_HOP) : ""}]
set lateness_limit [expr {[info exists ::env(CHECK_LATENESS)] ? $::env(CHECK_LATENESS) : ""}]
if {!$routed} {
  lappend results "hop not compared on a placed layout"
} elseif {$hop_limit eq "" || $lateness_limit eq ""} {
  lappend faults "no hop figures given (CHECK_HOP, CHECK_LATENESS)"
} elseif {[lsearch -exact [array get worst_slack] ""] >= 0} {
  lappend faults "hop not computed, an edge has no timed path"
} else {
  set hop      [expr {1225.0 - (575.0 - $worst_slack(in,ss,max)) - (575.0 - $worst_slack(out,ss,max))}]
  set lateness [expr {$worst_slack(in,ff,min) + $worst_slack(out,ff,min)}]
  lappend results [format "hop  ss  setup  %7.1f ps left to the top (notes: %s)" $hop $hop_limit]
  lappend results [format "hop  ff  hold   %7.1f ps of clk_fab lateness (notes: %s)" $lateness $lateness_limit]
  if {$hop < $hop_limit - 0.05} {
    lappend faults [format "hop: %.1f ps left to the top, the integration notes give %s" $hop $hop_limit]
  }
  if {$lateness < $lateness_limit - 0.05} {
    lappend faults [format "hop: %.1f ps of clk_fab lateness allowed, the integration notes give %s" $lateness $lateness_limit]
  }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
puts "design       $design ($parasitics)"
puts [join $results \n]
if {[llength $faults]} {
  puts [join [lrange $faults 0 20] \n]
  puts "check_passthrough: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_passthrough: PASS, 650 ps budget met both ways at SS and FF[expr {$routed ? ", hop figures kept" : ""}]"
