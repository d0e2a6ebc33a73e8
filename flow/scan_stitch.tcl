# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# Chains 0 to 14 take the core_clk flops and chain 15 the csr_clk flops. Each
# domain's flops are cut into vertical stripes of equal count, one a chain, and
# each stripe is walked in bands that turn at its edges. A synchronizer's
# second stage always follows its first, so that the first stage feeds only
# its own second stage and never ends a chain. Each chain ends on a flop that
# a reset clears, so that its scan output is known once reset has been
# applied.

set block [ord::get_db_block]

# Source port of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input ""
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} { set input $pin; break }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Removes a net that nothing reads, with its driver if that is a tie or a
# buffer, and so on back through the buffer's input
proc remove_unread_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first and second stage form one unit, placed at the first.
proc scan_units {flops} {
  set by_name {}
  foreach inst $flops { dict set by_name [$inst getName] $inst }
  set seconds {}
  dict for {name inst} $by_name {
    if {![regexp {^(.*)\.stage_1(\$.*)?$} $name -> prefix]} continue
    foreach other [dict keys $by_name] {
      if {[string first "$prefix.stage_2" $other] == 0} { dict set seconds $inst [dict get $by_name $other] }
    }
  }
  set followers [dict values $seconds]
  set units {}
  foreach inst $flops {
    if {$inst in $followers} continue
    lappend units [expr {[dict exists $seconds $inst] ? [list $inst [dict get $seconds $inst]] : [list $inst]}]
  }
  return $units
}

# Scan flops that a reset clears. Each reset synchronizer's output is set to
# its value in reset (QN high), and a flop whose D input is then constant
# takes that value at every edge while reset lasts.
proc reset_cleared_flops {block flops} {
  set outputs {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm RESETN] ne "NULL"} { lappend outputs [sta::find_pin "[$inst getName]/QN"] }
  }
  if {![llength $outputs]} { error "no reset synchronizer found" }
  foreach pin $outputs { set_case_analysis 1 $pin }
  set cleared {}
  foreach inst $flops {
    if {[sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]] in {0 1}} { dict set cleared $inst 1 }
  }
  foreach pin $outputs { unset_case_analysis $pin }
  return $cleared
}

# Units of a stripe in walking order: bands of about 5 um up the stripe,
# alternately east and west along a band
proc band_order {stripe} {
  set band [ord::microns_to_dbu 5.0]
  set keyed {}
  foreach item $stripe {
    lassign $item unit x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap item $keyed { lindex $item 2 }
}

# Units of a stripe whose last flop a reset clears
proc cleared_units {stripe cleared} {
  lmap item $stripe { if {![dict exists $cleared [lindex $item 0 end]]} continue; set item }
}

# Flops in walking order, the stripes west to east. The last unit whose flop a
# reset clears is moved to the end of its chain. A stripe that holds no such
# unit takes the one nearest its end from a stripe that holds more than one.
proc walk_order {flops chains cleared} {
  set units [lmap unit [scan_units $flops] { list $unit {*}[center [lindex $unit 0]] }]
  set by_x [lsort -integer -index 1 $units]
  set per_chain [expr {int(ceil(double([llength $by_x]) / $chains))}]
  set stripes {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend stripes [band_order [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lindex $stripes $chain]
    if {[llength [cleared_units $stripe $cleared]]} continue
    lassign [lindex $stripe end] - end_x end_y
    set best {}
    for {set other 0} {$other < $chains} {incr other} {
      set found [cleared_units [lindex $stripes $other] $cleared]
      if {[llength $found] < 2} continue
      foreach item $found {
        lassign $item - x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $other $item] }
      }
    }
    if {![llength $best]} { error "no flop that a reset clears is left for chain $chain" }
    lassign $best distance other item
    set from [lindex $stripes $other]
    set at [lsearch -exact $from $item]
    lset stripes $other [lreplace $from $at $at]
    lset stripes $chain [linsert $stripe end $item]
    puts [format "chain %d takes a flop that a reset clears from chain %d, %.1f um from its end" \
            $chain $other [ord::dbu_to_microns $distance]]
  }

  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lindex $stripes $chain]
    set item [lindex [cleared_units $stripe $cleared] end]
    set at [lsearch -exact $stripe $item]
    set stripe [linsert [lreplace $stripe $at $at] end $item]

    set order [concat {*}[lmap item $stripe { lindex $item 0 }]]
    if {[regexp {\.stage_1(\$.*)?$} [[lindex $order end] getName]]} {
      error "chain $chain would end on a synchronizer first stage"
    }
    lappend result $order
  }
  return $result
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set domains [dict create core_clk {} csr_clk {}]
foreach inst [$block getInsts] {
  if {![string match "${scan_cell_prefix}x*" [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks [dict keys $domains], not core_clk and csr_clk alone"
}

set cleared [reset_cleared_flops $block [concat {*}[dict values $domains]]]
puts "[dict size $cleared] scan flops cleared by a reset"

set chains [walk_order [dict get $domains core_clk] $core_chains $cleared]
lappend chains {*}[walk_order [dict get $domains csr_clk] [expr {$scan_chains - $core_chains}] $cleared]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL held the output low through a buffer behind a tie. Both go once
  # nothing else reads them, or the old net keeps the port's name and reads
  # as a second driver of the port.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_unread_driver $old

  puts [format "chain %2d: %5d flops on %s, last %s" $index [llength $chain] \
        [expr {$index < $core_chains ? "core_clk" : "csr_clk"}] [[lindex $chain end] getName]]
  incr index
}
