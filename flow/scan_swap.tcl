# ---------------------------------------------------------------------------
# scan_swap.tcl : scan flip-flops in place of the plain ones
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and threshold; both give QN only, so no data path changes
# polarity. The reset synchronizers' asynchronous stages (DFFASRHQN) have no scan twin and stay as they are.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master_name -> drive vt]} continue

  set name   [$inst getName]
  set group  [$inst getGroup]
  set nets   {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr swapped
}

# Any other sequential cell would be left out of the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin here"
  }
}
puts "scan_swap: $swapped flip-flops swapped, $kept asynchronous reset stages kept"

global_connect
write_db $::env(FLOW_OUTPUT)
