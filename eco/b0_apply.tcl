# ============================================================================
# b0_apply.tcl : one B0 round's changes applied to the routed layout
# ============================================================================

# ECO_DB names the round's starting database, ECO_CHANGES its change list and
# ECO_OUT the prefix of the round's outputs (round_N).

set out $::env(ECO_OUT)
set timing_corners {ss ff}
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
source eco/b0_settings.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints constraints/b0/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places $inst [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc one_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "change list names pin $name, which the layout does not have" }
  return $pin
}

proc one_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "change list names instance $name, which the layout does not have" }
  return $inst
}

# A new cell acts on a pin, or stands by the driver at the other end of
# that pin's wire: pin:NAME, driver:INSTANCE/PIN, or driver:/PORT.
proc anchor_place {anchor} {
  set block [ord::get_db_block]
  regexp {^(\w+):(.*)$} $anchor -> kind name
  if {$kind eq "pin"} {
    lassign [[sta::sta_to_db_pin [one_pin $name]] getAvgXY] found x y
    return [list $x $y]
  }
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set term_name [string range $name [expr {$cut + 1}] end]
  if {$inst_name eq ""} {
    set box [[$block findBTerm $term_name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[[one_instance $inst_name] findITerm $term_name] getAvgXY] found x y
  return [list $x $y]
}

proc place_at {inst x y orient} {
  $inst setLocation $x $y
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
}

remove_fillers
global_route -start_incremental

set channel [open $::env(ECO_CHANGES)]
gets $channel
set changed {}
set added {}
set resized {}
set acts {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] action target cell x y orient name anchor
  switch $action {
    hold {
      set pin [one_pin $target]
      set new [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
                 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
      set inst [sta::sta_to_db_inst $new]
      $inst rename $name
      place_at $inst $x $y $orient
      dict set added $inst 1
      dict set acts $inst $anchor
    }
    buffer {
      set pins [lmap load [split $target " "] { one_pin $load }]
      set new [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
                 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
      set inst [sta::sta_to_db_inst $new]
      $inst rename $name
      place_at $inst $x $y $orient
      dict set added $inst 1
      dict set acts $inst $anchor
    }
    resize {
      set cells [get_cells -quiet $target]
      if {[llength $cells] != 1} { error "change list names instance $target, which the layout does not have" }
      if {![replace_cell $cells $cell]} { error "$target could not take $cell" }
      set inst [sta::sta_to_db_inst $cells]
      place_at $inst $x $y $orient
      dict set resized $inst 1
    }
    move {
      set inst [one_instance $target]
      place_at $inst $x $y $orient
    }
    default {
      error "unknown change $action"
    }
  }
  dict set changed $inst 1
}
close $channel
puts "applied [dict size $added] new cells and [dict size $resized] resized cells"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# Every cell that the list does not name is locked, so that the legalizer
# moves only the new, resized and moved ones, and takes its status back after.
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $changed $inst]} continue
  set state [$inst getPlacementStatus]
  if {$state eq "PLACED"} {
    dict set status $inst $state
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst state} $status {
  $inst setPlacementStatus $state
}
check_placement

# Moves against the round's start, and the reach of each new cell from the
# pin that it acts on
set moved 0
set largest_move 0.0
foreach inst [$block getInsts] {
  if {![dict exists $start_places $inst]} continue
  lassign [dict get $start_places $inst] x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 == $x1 && $y0 == $y1} continue
  if {![dict exists $changed $inst]} { error "[$inst getName] moved, though the change list does not name it" }
  incr moved
  set largest_move [expr {max($largest_move, hypot($x1 - $x0, $y1 - $y0))}]
}
set farthest 0.0
dict for {inst anchor} $acts {
  lassign [anchor_place $anchor] x y
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
  set farthest [expr {max($farthest, $distance)}]
}
set dbu [$block getDbUnitsPerMicron]
set largest_move [expr {$largest_move / $dbu}]
set farthest [expr {$farthest / $dbu}]
if {$largest_move > $eco_reach || $farthest > $eco_reach} {
  error "a cell moved $largest_move um or stands $farthest um from its pin, over $eco_reach um"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net on a pin of a new, resized or moved cell loses its wires and is
# routed again.
set touched {}
dict for {inst flag} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched $net 1
  }
}
dict for {net flag} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# A port net that lost its wires gets the metal along its pin again, as the
# routing stage draws it, so that the router's stub meets minimum area.
proc draw_port_metal {net} {
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set half [expr {[$layer getWidth] / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x [expr {[$box yMin] + $half}]
        $encoder addPoint $x [expr {[$box yMax] - $half}]
      }
    }
  }
  $encoder end
}
dict for {net flag} $touched {
  if {[llength [$net getBTerms]]} { draw_port_metal $net }
}

global_route -end_incremental

# A pin that the router finds no access to stops it. The nets on such pins
# lose their wires too, and the route is run again.
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3} { error "detailed routing failed three times: $message" }
  set cleared 0
  foreach word [regexp -all -inline {[^\s,;']+/[^\s,;'.]+} "$message\n$text"] {
    set pin [get_pins -quiet $word]
    if {[llength $pin] != 1} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $touched $net]} continue
    dict set touched $net 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr cleared
  }
  if {!$cleared} { error "detailed routing failed: $message" }
  puts "detailed routing stopped at pins without access, routing $cleared more nets again"
}

lassign [route_faults $out.markers.rpt] markers faults
set antennas [check_antennas -report_file $out.antenna.rpt]
puts "routing markers $markers, antenna violations $antennas, wiring faults $faults"
if {$markers || $antennas || $faults} {
  write_db $out.failed.odb
  error "routing left $markers markers, $antennas antenna violations and $faults wiring faults"
}

# ----------------------------------------------------------------------------
# Fillers and outputs
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement
check_supplies

lassign [route_faults $out.markers.rpt] markers faults
if {$markers || $faults} { error "fillers left $markers routing markers and $faults wiring faults" }

write_db      $out.odb
write_def     $out.def
write_verilog $out.v
# The round's parasitics come from eco/extract.tcl, on the DEF written here.

set channel [open $out.applied.tsv w]
puts $channel "added\t[dict size $added]"
puts $channel "resized\t[dict size $resized]"
puts $channel "moved\t$moved"
puts $channel "largest_move\t[format %.3f $largest_move]"
puts $channel "farthest_from_pin\t[format %.3f $farthest]"
puts $channel "nets_rerouted\t[dict size $touched]"
close $channel
puts [read [open $out.applied.tsv]]
