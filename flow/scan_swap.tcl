# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

# DFFHQN and SDFH both give QN = !D in functional mode, so the swap keeps the
# function. SE joins scan_en. SI loops back to the flop's own QN until the
# chains are stitched after global placement.

proc reset_from_port {inst} {
  set reset [$inst findITerm RESETN]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  foreach bterm [[$reset getNet] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF|^SDF|^DHL|^DLL} $master]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    # The reset synchronizers clear asynchronously from a reset port and have
    # no scan twin.
    if {[reset_from_port $inst]} {
      lappend kept [$inst getName]
      continue
    }
    error "flop [$inst getName] of $master has no scan twin"
  }
  set scan_master [$db findMaster ${scan_cell_prefix}x${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "swapped $swapped flops to scan flops; kept [llength $kept] reset synchronizer flops"
