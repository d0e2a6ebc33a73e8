# ============================================================================
# picture_congestion.tcl : global-route congestion map picture
# ============================================================================

# Sourced by picture_session.tcl. PICTURE_DEF names the DEF of the global
# route stage and CONGESTION_PNG the picture.

source flow/settings.tcl
read_layout $::env(PICTURE_DEF)
lassign [die_box] die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The layout tool keeps its routing grid usage in its own database, which the
# open tool can't read, and the guides alone give it no usage. The open global
# router therefore routes the same placement again, with the layers,
# adjustments and iterations of the flow's global route stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_iterations -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Heat map
# ----------------------------------------------------------------------------

# The heat map takes its data once the viewer holds the routed grid.
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

foreach control {Layers/* Nets/* Tracks/* Instances/StdCells/* Instances/Physical/* Misc/Instances/Names Misc/Instances/Blockages} {
  gui::set_display_controls $control visible false
}
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

# The scale stands right of the die.
set width 1600
set area [list [expr {$die_x0 - 3}] [expr {$die_y0 - 3}] [expr {$die_x1 + 0.12 * ($die_x1 - $die_x0)}] [expr {$die_y1 + 3}]]
label_macros 12 [expr {$width / ([lindex $area 2] - [lindex $area 0])}]
save_image -area $area -width $width [file normalize $::env(CONGESTION_PNG)]
puts "wrote $::env(CONGESTION_PNG)"
