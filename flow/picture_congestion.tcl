# ============================================================================
# picture_congestion.tcl : global-route congestion map picture
# ============================================================================

# Sourced by picture_session.tcl. PICTURE_DEF names the DEF of the global
# route stage, FLOW_CONGESTION that stage's congestion report and
# CONGESTION_PNG the picture.

source flow/settings.tcl
read_layout $::env(PICTURE_DEF)
lassign [die_box] die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The layout tool keeps its routing grid usage in its own database, which the
# open tool can't read, and the guides alone give it no usage. The open global
# router therefore routes the same placement again, with the layers,
# adjustments and iterations of the flow's global route stage, on the same
# 0.57 um grid. It clears the few edges that the flow's router leaves one
# track over, so those edges are marked from the flow's own report below.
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
set pixels_per_micron [expr {$width / ([lindex $area 2] - [lindex $area 0])}]
label_macros 12 $pixels_per_micron

# ----------------------------------------------------------------------------
# Flow's overflow
# ----------------------------------------------------------------------------

set report [open $::env(FLOW_CONGESTION)]
set edges [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
close $report
foreach {line x0 y0 x1 y1} $edges {
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center -color white -size 22 "\u25cb"
}

# Legend under the scale
set x [expr {$die_x1 + 6}]
set y [expr {$die_y1 - 40}]
set pitch [expr {16 / $pixels_per_micron}]
add_label -position [list $x $y] -anchor "left center" -color white -size 12 "\u25cb"
foreach line {"over capacity" "in the flow's" "global route"} {
  add_label -position [list [expr {$x + 16 / $pixels_per_micron}] $y] -anchor "left center" -color white -size 12 $line
  set y [expr {$y - $pitch}]
}

save_image -area $area -width $width [file normalize $::env(CONGESTION_PNG)]
puts "wrote $::env(CONGESTION_PNG), [expr {[llength $edges] / 5}] edges of $::env(FLOW_CONGESTION) marked"
