# ============================================================================
# sram_clock.tcl : early SRAM clock pins, before and after the tree
# ============================================================================

# The SRAMs' inputs need 50 ps of hold (55 with the typical-only derate) on
# short paths that have over 600 ps of setup slack, so their clock pins are
# planned to arrive at least 40 ps before the flops that drive them at FF.
# The lead shrinks with the cell delays, so the tree is asked for about twice
# that at SS. The read path gains the same time.

proc sram_clock_pins {} {
  set pins {}
  foreach pattern {fakeram_* fakeregfile_*} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern" *] -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# Clock arrival at a pin in one corner, midway between early and late, as the
# port budgets count it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# ----------------------------------------------------------------------------
# Lead
# ----------------------------------------------------------------------------

# Before the tree the SRAM clock pins are timed as arriving early by the lead.
# The tree builder then builds that lead as skew and removes the latency. The
# pins stay on their own unit's gated clock, so the gating is unchanged.
proc set_sram_clock_lead {lead} {
  set pins [sram_clock_pins]
  set_clock_latency [expr {-$lead}] $pins
  puts "SRAM clock pins: [llength $pins] set [expr {-$lead}] ps ahead of the flops"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Lead of each SRAM clock pin over the flops' mean, and the clock offset of
# each port register from its clock's mean, in every corner. Returns the least
# lead of each corner as {scene lead}.
proc report_clock_offsets {file title} {
  set channel [open $file a]
  puts $channel "== $title"
  set least {}
  set port_pins [port_register_clock_pins]
  foreach clock {core_clk csr_clk} {
    dict set sinks $clock [::clock_arrival::sinks $clock]
  }
  foreach scene [lmap item [sta::scenes] { $item name }] {
    set mean [mean_clock_arrival core_clk $scene]
    set leads {}
    foreach pin [sram_clock_pins] {
      lappend leads [list [expr {$mean - [clock_arrival $pin $scene]}] [get_full_name $pin]]
    }
    set leads [lsort -real -index 0 $leads]

    set offsets {}
    foreach clock {core_clk csr_clk} {
      set latencies {}
      dict for {pin latency} [dict get $sinks $clock $scene] {
        dict set latencies [get_full_name $pin] $latency
      }
      set clock_mean [::clock_arrival::mean $latencies]
      foreach name $port_pins {
        if {[dict exists $latencies $name]} {
          lappend offsets [list [expr {[dict get $latencies $name] - $clock_mean}] $name]
        }
      }
    }
    set offsets [lsort -real -index 0 $offsets]

    puts $channel [format "%-3s core_clk mean arrival      %7.1f ps" $scene $mean]
    puts $channel [format "%-3s SRAM clock lead, least    %7.1f ps  %s" $scene {*}[lindex $leads 0]]
    puts $channel [format "%-3s SRAM clock lead, most     %7.1f ps  %s" $scene {*}[lindex $leads end]]
    puts $channel [format "%-3s port registers            %7d" $scene [llength $offsets]]
    puts $channel [format "%-3s port register, earliest   %7.1f ps  %s" $scene {*}[lindex $offsets 0]]
    puts $channel [format "%-3s port register, latest     %7.1f ps  %s" $scene {*}[lindex $offsets end]]
    dict set least $scene [lindex $leads 0 0]
  }
  close $channel
  return $least
}

# Clock pins of the registers that a port reaches or that reach a port, by
# full name
proc port_register_clock_pins {} {
  set names {}
  set inputs [get_ports -quiet {dma_* ats_* pri_* csr_*} -filter "direction == input"]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro]} continue
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] { dict set names [get_full_name $clock_pin] 1 }
  }
  set outputs [get_ports -quiet {dma_* ats_* pri_* csr_*} -filter "direction == output"]
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {![get_property $pin is_clock]} continue
    dict set names [get_full_name $pin] 1
  }
  return [dict keys $names]
}

proc check_sram_clock_lead {leads scene least} {
  set lead [dict get $leads $scene]
  puts [format "least SRAM clock lead at %s %.1f ps (at least %s ps)" $scene $lead $least]
  if {$lead < $least} { error "SRAM clock lead $lead ps at $scene is under $least ps" }
}
