# ============================================================================
# sram_clock.tcl : early SRAM clock pins, before and after the tree
# ============================================================================

# The SRAMs' inputs need 50 ps of hold (55 with the typical-only derate) on
# short paths that have over 600 ps of setup slack, so their clock pins are
# planned to arrive at least 40 ps before the flops that drive them at FF.
# The lead shrinks with the cell delays, so the tree is asked for about twice
# that at SS. The read path gains the same time. Each SRAM is measured
# against the earliest of its own driving flops, not the mean of all flops,
# since each of those flops launches a path into it.

proc sram_clock_pins {} {
  set pins {}
  foreach pattern {fakeram_* fakeregfile_*} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern" *] -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# Each SRAM with its clock pins and the clock pins of the flops that drive its
# other inputs, as a list of {macro clock_pins flop_clock_pins}
proc sram_drivers {} {
  set drivers {}
  foreach pattern {fakeram_* fakeregfile_*} {
    foreach macro [get_cells -filter "ref_name =~ $pattern" *] {
      set clock_pins {}
      set data_pins {}
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend clock_pins $pin } else { lappend data_pins $pin }
      }
      set flop_pins {}
      foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
        if {[string match fake* [get_property $cell ref_name]]} continue
        lappend flop_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
      }
      if {![llength $clock_pins] || ![llength $flop_pins]} {
        error "SRAM [get_full_name $macro] has no clock pin or no driving flop"
      }
      lappend drivers [list $macro $clock_pins $flop_pins]
    }
  }
  return $drivers
}

# Early and late clock arrival at a pin in one corner, as {early late}
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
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

# The same, with a lead of each SRAM's own (a dict by SRAM name)
proc set_sram_clock_leads {drivers leads} {
  foreach item $drivers {
    lassign $item macro clock_pins
    set_clock_latency [expr {-[dict get $leads [get_full_name $macro]]}] $clock_pins
  }
}

# Lead of each SRAM's latest clock pin over the earliest flop that drives it,
# in one scene, as a dict by SRAM name. The lead is the late SRAM arrival
# against the early flop arrival with the derates taken off for the reading,
# because the hold budget of the SRAM inputs counts OCV apart.
proc sram_leads {drivers scene} {
  begin_layout_trial
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set leads {}
  foreach item $drivers {
    lassign $item macro clock_pins flop_pins
    set sram [tcl::mathfunc::max {*}[lmap pin $clock_pins { lindex [clock_arrival $pin $scene] 1 }]]
    set flop [tcl::mathfunc::min {*}[lmap pin $flop_pins { lindex [clock_arrival $pin $scene] 0 }]]
    dict set leads [get_full_name $macro] [expr {$flop - $sram}]
  }
  end_layout_trial 0
  return $leads
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Lead of each SRAM over its own driving flops, least by SRAM type, and the
# clock offset of each port register from its clock's mean, in every corner.
# Returns the least lead of each corner as {scene lead}.
proc report_clock_offsets {file title} {
  set channel [open $file a]
  puts $channel "== $title"
  set least {}
  set drivers [sram_drivers]
  set types {}
  foreach item $drivers {
    dict set types [get_full_name [lindex $item 0]] [get_property [lindex $item 0] ref_name]
  }
  set port_pins [port_register_clock_pins]
  foreach clock {core_clk csr_clk} {
    dict set sinks $clock [::clock_arrival::sinks $clock]
  }
  foreach scene [lmap item [sta::scenes] { $item name }] {
    set mean [mean_clock_arrival core_clk $scene]
    set leads [lsort -real -index 0 [lmap {name lead} [sram_leads $drivers $scene] { list $lead $name }]]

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
    foreach type [lsort -unique [dict values $types]] {
      set type_leads [lmap item $leads { if {[dict get $types [lindex $item 1]] ne $type} continue; lindex $item 0 }]
      set macros [get_cells -filter "ref_name == $type" *]
      puts $channel [format "%-3s %-20s lead %6.1f ps, read setup %6.1f ps, input setup %6.1f ps, input hold %6.1f ps" \
                       $scene $type [lindex $type_leads 0] [worst_path_slack max $scene -from $macros] \
                       [worst_path_slack max $scene -to $macros] [worst_path_slack min $scene -to $macros]]
    }
    puts $channel [format "%-3s port registers            %7d" $scene [llength $offsets]]
    puts $channel [format "%-3s port register, earliest   %7.1f ps  %s" $scene {*}[lindex $offsets 0]]
    puts $channel [format "%-3s port register, latest     %7.1f ps  %s" $scene {*}[lindex $offsets end]]
    dict set least $scene [lindex $leads 0 0]
  }
  close $channel
  return $least
}

# Worst slack in ps of the paths that the options select, in one scene
proc worst_path_slack {delay scene args} {
  set ends [sta::find_timing_paths -path_delay $delay -scenes [sta::find_scene $scene] -group_path_count 1 {*}$args]
  if {![llength $ends]} { error "no $delay path in $scene for $args" }
  expr {1e12 * [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]}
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
