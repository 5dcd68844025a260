# ---------------------------------------------------------------------------
# clock_tree.tcl : clock trees, SRAM clock pins and timing repair
# ---------------------------------------------------------------------------

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
read_sdc constraints/dtmb_fec_flow.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# Clock wires are priced and routed on M5, whose resistance is a third of the
# platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# before the flip-flops around them. Their clock pins leave the tree and are
# hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

# Each macro takes the leaf net of the nearest flip-flop on its own clock.
dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach iterm [[$block findNet $root] getITerms] {}
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set clock [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance && [clock_root $clock] eq $root} {
      set best_distance $distance
      set best $clock
    }
  }
  $pin connect $best
  puts [format "clock_tree: %s on %s, %.1f um from its flip-flop" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
