# ============================================================================
# c0_apply.tcl : C0 functional change on the routed B0 layout
# ============================================================================

# ECO_DB names B0's final database, ECO_CHANGES the change list of
# eco/c0_changes.py and ECO_OUT the prefix of the outputs.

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

set db [ord::get_db]
set block [ord::get_db_block]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places $inst [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "change list names net $name, which the layout does not have" }
  return $net
}

set added {}
set removed 0
set touched {}
set channel [open $::env(ECO_CHANGES)]
gets $channel
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    add {
      lassign $fields action name master_name pins
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no cell $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      foreach pair [split $pins " "] {
        lassign [split $pair =] pin net_name
        if {$net_name eq ""} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        [$inst findITerm $pin] connect $net
        dict set touched $net 1
      }
      dict set added $inst 1
    }
    connect {
      lassign $fields action inst_name pin new_name old_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "change list names instance $inst_name, which the layout does not have" }
      set iterm [$inst findITerm $pin]
      if {[[$iterm getNet] getName] ne $old_name} {
        error "$inst_name/$pin is on [[$iterm getNet] getName], not on $old_name"
      }
      $iterm disconnect
      $iterm connect [net_named $new_name]
      dict set touched [net_named $old_name] 1
      dict set touched [net_named $new_name] 1
    }
    remove {
      lassign $fields action inst_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "change list removes $inst_name, which the layout does not have" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "unknown change [lindex $fields 0]"
    }
  }
}
close $channel
global_connect

# Nets that lost every load or driver go
foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict unset touched $net
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# New cells are placed from the loads back: each starts at the middle of the
# pins it drives, counted twice, and of the drivers of its inputs, so that a
# gate in front of a register lands by the register and not halfway to a
# far driver. A cell waits until the new cells that it drives are placed.
proc pin_places {inst direction} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    if {($direction eq "loads") != $output} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      if {($direction eq "loads") == ([[$other getMTerm] getIoType] eq "OUTPUT")} continue
      lassign [$other getAvgXY] found x y
      if {$found} { lappend places [list $x $y] }
    }
  }
  return $places
}

proc new_loads_waiting {inst added} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $added $other_inst] && [$other_inst getPlacementStatus] eq "NONE"} { return 1 }
    }
  }
  return 0
}

set waiting [dict keys $added]
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    if {[new_loads_waiting $inst $added]} {
      lappend later $inst
      continue
    }
    set places [concat [pin_places $inst loads] [pin_places $inst loads] [pin_places $inst drivers]]
    if {![llength $places]} { error "new cell [$inst getName] has no placed neighbour" }
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $later] == [llength $waiting]} { error "new cells that drive each other in a loop: [llength $later]" }
  set waiting $later
}

# Every other cell is locked, so that only the new ones move
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $added $inst]} continue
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

set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![dict exists $start_places $inst]} continue
  lassign [dict get $start_places $inst] x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 != $x1 || $y0 != $y1} { error "[$inst getName] moved in the functional step" }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

dict for {net flag} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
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

set channel [open $out.applied.tsv w]
puts $channel "added\t[dict size $added]"
puts $channel "removed\t$removed"
puts $channel "moved\t0"
puts $channel "largest_move\t0.000"
puts $channel "nets_rerouted\t[dict size $touched]"
close $channel
puts [read [open $out.applied.tsv]]
