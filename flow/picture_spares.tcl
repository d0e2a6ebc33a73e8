# ============================================================================
# picture_spares.tcl : spare groups over a layout's placement
# ============================================================================

# Sourced by picture_session.tcl. PICTURE_DEF names the DEF, SPARES_PNG the
# picture. SPARES_USED, if set, names a file of the spare instances that a
# change uses, which are drawn in their own color.

read_layout $::env(PICTURE_DEF)
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set block [ord::get_db_block]

foreach control {Layers/* Nets/* Tracks/* Instances/Physical/* Misc/Instances/Names Misc/Instances/Blockages Misc/Scale\ bar} {
  gui::set_display_controls $control visible false
}

# Spares by group, used spares on top
set used {}
if {[info exists ::env(SPARES_USED)]} {
  set used [split [string trim [read [open $::env(SPARES_USED)]]] \n]
}
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[a-z0-9_]+?)_[a-z]+[0-9]*$} $name -> group]} continue
  dict set groups $group 1
  if {$name ni $used} { gui::highlight_inst $name 2 }
}
foreach name $used { gui::highlight_inst $name 4 }

# Legend right of the die
set margin 3.0
set width 1600
set size 12
set legend_width [expr {0.3 * ($die_x1 - $die_x0)}]
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
               [expr {$die_x1 + $legend_width}] [expr {$die_y1 + $margin}]]
set pixels_per_micron [expr {$width / ([lindex $area 2] - [lindex $area 0])}]
set step [expr {2.0 * $size / $pixels_per_micron}]
set x [expr {$die_x1 + 2 * $margin}]
set y [expr {$die_y1 - $margin}]
add_label -position [list $x $y] -anchor "left center" -color white -size $size "Spare groups"
set y [expr {$y - $step}]
add_label -position [list $x $y] -anchor "left center" -color #00ffff -size $size "\u25a0 [dict size $groups] groups"
if {[llength $used]} {
  set y [expr {$y - $step}]
  add_label -position [list $x $y] -anchor "left center" -color #ff0000 -size $size "\u25a0 [llength $used] spares used"
}
label_macros $size $pixels_per_micron
save_image -area $area -width $width [file normalize $::env(SPARES_PNG)]
puts "wrote $::env(SPARES_PNG)"
