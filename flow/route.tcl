# ============================================================================
# route.tcl : detailed routing, port metal and routing checks
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set timing_corners {ss ff}
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

read_db $flow_dir/6_2_grt.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port metal
# ----------------------------------------------------------------------------

# The router reaches each port pin with a short stub that is under the
# layer's minimum area once the pin shape is not counted, as a check of the
# wires alone counts it. A wire of the layer's width is drawn along each pin
# before routing, so that the router joins its own wires to it.
set block [ord::get_db_block]
set drawn 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set half [expr {[$layer getWidth] / 2}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x [expr {[$box yMin] + $half}]
      $encoder addPoint $x [expr {[$box yMax] - $half}]
      incr drawn
    }
  }
  $encoder end
}
puts "drew metal along $drawn port pins"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

read_guides $flow_dir/6_2_grt.guide
detailed_route -output_drc $flow_dir/6_3_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

lassign [route_faults $flow_dir/6_3_route_markers.rpt] markers faults
set antennas [check_antennas -report_file $flow_dir/6_3_route_antenna.rpt]
puts "routing markers $markers, antenna violations $antennas, wiring faults $faults"
if {$markers || $antennas || $faults} {
  write_db $flow_dir/6_3_route_failed.odb
  error "routing left $markers markers, $antennas antenna violations and $faults wiring faults"
}

write_db  $flow_dir/6_3_route.odb
write_def $flow_dir/6_3_route.def
