# ============================================================================
# b0_timing.tcl : one mode and corner of a B0 round timed for the plan
# ============================================================================

# ECO_DB and ECO_SPEF name the round's database and its extraction, ECO_MODE
# and ECO_CORNER the mode and corner, and ECO_OUT the prefix of the files
# written. ECO_PINS may name the pin lists of other runs whose slack is wanted
# here too.

set mode $::env(ECO_MODE)
set out $::env(ECO_OUT)

# Each corner is timed in a session of its own, as sign-off does. With both
# in one session the port budgets take one reference register for both, and
# the DMA request inputs read up to 4 ps better hold at FF.
set timing_corners [list $::env(ECO_CORNER)]
define_corners {*}$timing_corners
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
source eco/b0_settings.tcl

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints constraints/b0/$mode.sdc
set_propagated_clock [all_clocks]

# A trial uncertainty exercises the ECO on a layout that already meets B0.
set hold_uncertainty 10
if {[info exists ::env(ECO_HOLD_UNCERTAINTY)] && $::env(ECO_HOLD_UNCERTAINTY) ne ""} {
  set hold_uncertainty $::env(ECO_HOLD_UNCERTAINTY)
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}

foreach corner $timing_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
proc is_filler {master} {
  foreach pattern $::filler_cells {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc write_rows {file header rows} {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Place, cell and slacks of a pin, once for each pin. Slack is the worst over
# the mode's scenes, so that a pin's setup slack bounds any delay put before it.
set pin_rows {}
set pin_seen {}
proc note_pin {pin} {
  global pin_rows pin_seen block
  set name [get_full_name $pin]
  if {[dict exists $pin_seen $name]} return
  dict set pin_seen $name 1
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set net [$iterm getNet]
  set kind data
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [sta::is_clock $pin]} { set kind clock }
  if {[[$inst getMaster] isBlock]} { set kind macro }
  # The driver of an input pin's net, at the other end of its wire, as an
  # instance and pin, or a port with no instance
  set driver_inst ""
  set driver_term ""
  set driver_x $x
  set driver_y $y
  if {$net ne "NULL" && [$iterm isInputSignal]} {
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver_inst [[$other getInst] getName]
      set driver_term [[$other getMTerm] getName]
      lassign [$other getAvgXY] found driver_x driver_y
    }
    foreach bterm [$net getBTerms] {
      set driver_term [$bterm getName]
      set box [$bterm getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  lappend pin_rows [list $name [$inst getName] [[$inst getMaster] getName] \
    [expr {$net eq "NULL" ? "" : [$net getName]}] [format %.3f [ord::dbu_to_microns $x]] \
    [format %.3f [ord::dbu_to_microns $y]] [format %.2f $setup] [format %.2f $hold] $kind \
    $driver_inst $driver_term [format %.3f [ord::dbu_to_microns $driver_x]] [format %.3f [ord::dbu_to_microns $driver_y]]]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Each endpoint under hold_listed with its worst path in each scene. The path
# is written from the endpoint back, as the input pins where a delay can go.
set hold_rows {}
set hold_count {}
foreach scene $timing_corners {
  set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_listed \
              -group_path_count 1000000 -endpoint_path_count 1]
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} { incr failing }
    set inputs {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      note_pin $pin
      lappend inputs [get_full_name $pin]
    }
    lappend hold_rows [list [get_full_name [get_property $end endpoint]] $scene [format %.3f $slack] [join $inputs " "]]
  }
  dict set hold_count $scene $failing
}
write_rows $out.hold.tsv {endpoint scene slack pins} $hold_rows

# Pins of the other runs' paths, for the slack that a fix there costs here
if {[info exists ::env(ECO_PINS)]} {
  foreach file $::env(ECO_PINS) {
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      set pin [get_pins -quiet [lindex [split $line \t] 0]]
      if {[llength $pin] == 1} { note_pin $pin }
    }
    close $channel
  }
}
write_rows $out.pins.tsv {pin instance master net x y setup hold kind driver_instance driver_pin driver_x driver_y} $pin_rows

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Slew is the same in both modes and worst at SS, so the functional run at
# SS lists it. The tree of scan_en is held by case analysis in both modes and
# is timed with it lifted, as sign-off judges it.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
  set found {}
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    lappend found $pin $slew
  }
  return $found
}

# Each net with a pin over slew_aim, its driver and every load with its slew
proc slew_nets {} {
  global slew_aim
  set rows {}
  set listed {}
  foreach {pin slew} [slew_violators $slew_aim] {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $listed $name]} continue
    dict set listed $name 1
    set driver ""
    set loads {}
    foreach other [get_pins -of_objects $net] {
      note_pin $other
      if {[get_property $other direction] eq "output"} {
        set driver $other
      } else {
        lappend loads "[get_full_name $other]=[format %.1f [get_property $other slew_max]]"
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} { set driver $port }
    }
    if {$driver eq ""} { error "net $name over the slew limit has no driver" }
    set kind [expr {[get_property $driver is_port] ? "port" : "cell"}]
    lappend rows [list $name [get_full_name $driver] $kind [format %.1f [get_property $driver slew_max]] [join $loads " "]]
  }
  return $rows
}

# The limit of the constraints and the worst slew at SS, met or not
proc worst_slew {} {
  with_output_to_variable text { report_check_types -max_slew -digits 2 }
  if {![regexp -line {^\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+} $text line limit slew]} {
    error "no slew check reported"
  }
  return [list $limit $slew]
}

set listing [expr {$mode eq "func" && $timing_corners eq "ss"}]
if {$listing} {
  with_scan_enable_free {
    lassign [worst_slew] slew_limit slew_worst
    set over [slew_violators $slew_limit]
    set slew_rows [slew_nets]
  }
  set_max_transition $slew_limit [current_design]
  set slew_pins [expr {[llength $over] / 2}]
  set slew_over {}
  foreach {pin slew} $over {
    dict set slew_over [get_full_name [get_nets -of_objects $pin]] 1
  }
  write_rows $out.slew.tsv {net driver kind driver_slew loads} $slew_rows
  write_rows $out.pins.tsv {pin instance master net x y setup hold kind driver_instance driver_pin driver_x driver_y} $pin_rows
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Rows, blockages and every cell but fillers, for the free sites of the plan
if {$listing} {
  set channel [open $out.place.tsv w]
  puts $channel "dbu\t[$block getDbUnitsPerMicron]"
  set core [$block getCoreArea]
  puts $channel "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $channel [join [list row $x $y [$row getOrient] [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getSpacing]] \t]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel [join [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler [$master getName]]} continue
    if {![string match $tap_cell [$master getName]]} { incr instances }
    set role cell
    if {[$master isBlock]} {
      set role macro
    } elseif {[string match $tap_cell [$master getName]]} {
      set role tap
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set role clock }
      }
    }
    set box [$inst getBBox]
    puts $channel [join [list inst [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$inst getPlacementStatus] [$inst getOrient] $role] \t]
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
      }
      set pins [lsort $pins]
      puts $channel [join [list master [$master getName] [$master getWidth] [$master getHeight] [join $pins ,]] \t]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set channel [open $out.summary.tsv w]
puts $channel "mode\t$mode"
puts $channel "hold_uncertainty\t$hold_uncertainty"
foreach scene $timing_corners {
  set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 1]
  set setup [tcl::mathfunc::min {*}[lmap end $paths { get_property $end slack }]]
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1]
  set hold [tcl::mathfunc::min {*}[lmap end $paths { get_property $end slack }]]
  puts $channel "setup_$scene\t[format %.2f $setup]"
  puts $channel "hold_$scene\t[format %.2f $hold]"
  puts $channel "hold_failing_$scene\t[dict get $hold_count $scene]"
}
with_output_to_variable tns { report_tns -max -digits 2 }
puts $channel "tns\t[lindex [string trim $tns] end]"
if {$listing} {
  puts $channel "instances\t$instances"
  puts $channel "slew_limit\t$slew_limit"
  puts $channel "slew_pins\t$slew_pins"
  puts $channel "slew_nets\t[dict size $slew_over]"
  puts $channel "slew_worst\t[format %.1f $slew_worst]"
}
close $channel
puts [read [open $out.summary.tsv]]
