# ============================================================================
# sram_clock.tcl : early SRAM clock pins, before and after the tree
# ============================================================================

# The SRAMs' inputs need 50 ps of hold (55 with the typical-only derate) on
# short paths that have over 600 ps of setup slack, so their clock pins are
# planned to arrive before the flops that drive them: at least 40 ps at FF,
# about 70 ps at SS. The read path gains the same time.

proc sram_clock_pins {} {
  set pins {}
  foreach pattern {fakeram_* fakeregfile_*} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern" *] -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------

# Ideal clocks: the SRAM clock pins are timed as arriving early by the lead.
proc set_sram_clock_lead {lead} {
  set pins [sram_clock_pins]
  set_clock_latency [expr {-$lead}] $pins
  puts "SRAM clock pins: [llength $pins] set [expr {-$lead}] ps ahead of the flops"
}

# ----------------------------------------------------------------------------
# At the clock tree stage
# ----------------------------------------------------------------------------

# Before clock_tree_synthesis: the SRAM clock pins leave the clock nets, so
# that the tree builder balances the flops alone. Returns {pin net} pairs.
proc detach_sram_clock_pins {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk rclk wclk} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend detached [list [$inst getName] $name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# After the tree: each SRAM clock pin joins the clock net of the tree level
# whose arrival at the slow corner is nearest to the flops' mean arrival less
# the lead. Run with the slow corner loaded; check_sram_clock_lead then
# measures the lead at the fast corner.
proc attach_sram_clock_pins {detached clock lead} {
  set block [ord::get_db_block]
  set flops_mean [mean_clock_arrival $clock]
  set target [expr {$flops_mean - $lead}]
  set levels {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {![llength $pin]} continue
    set arrival [sta::time_sta_ui [sta::pin_arrival $pin rise max]]
    lappend levels [list [expr {abs($arrival - $target)}] $net]
  }
  set best [lindex [lsort -real -index 0 $levels] 0 1]
  foreach entry $detached {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $best
  }
  puts "SRAM clock pins joined [$best getName], aimed at $target ps"
}

# Lead of every SRAM clock pin over the mean arrival of the flops
proc check_sram_clock_lead {clock least} {
  set flops_mean [mean_clock_arrival $clock]
  set worst ""
  foreach pin [sram_clock_pins] {
    set arrival [sta::time_sta_ui [sta::pin_arrival $pin rise min]]
    set lead [expr {$flops_mean - $arrival}]
    if {$worst eq "" || $lead < $worst} { set worst $lead }
  }
  puts [format "least SRAM clock lead %.1f ps (at least %s ps)" $worst $least]
  if {$worst < $least} { error "SRAM clock lead $worst ps is under $least ps" }
}
