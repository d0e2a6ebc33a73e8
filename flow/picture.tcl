# ============================================================================
# picture.tcl : placement and routing pictures of a stage's DEF
# ============================================================================

# Sourced by picture_session.tcl. PICTURE_DEF names the DEF. Each of
# PLACEMENT_PNG, ROUTED_PNG and SMALL_PNG that is set gets its picture.

read_layout $::env(PICTURE_DEF)
lassign [die_box] die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# A unit is a top-level instance of the RTL, the first level of a register's
# name. Synthesis flattens the logic, so a gate or repair buffer takes the
# unit that most of its neighbours on nets of up to 16 pins have, spread in
# rounds from the registers. Clock and wide nets carry no vote.
proc assign_units {} {
  global unit
  set block [ord::get_db_block]
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {^(u_[^.]+)\.} [$inst getName] -> prefix]} {
      set unit([$inst getName]) $prefix
    } else {
      lappend unnamed $inst
    }
  }

  foreach inst $unnamed {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
      foreach other [$net getITerms] { lappend names [[$other getInst] getName] }
    }
    set neighbours([$inst getName]) $names
  }

  set open [array names neighbours]
  while {[llength $open]} {
    set found {}
    set left {}
    foreach name $open {
      set votes [dict create]
      foreach other $neighbours($name) {
        if {[info exists unit($other)]} { dict incr votes $unit($other) }
      }
      if {[dict size $votes]} {
        lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      } else {
        lappend left $name
      }
    }
    if {![llength $found]} break
    foreach {name prefix} $found { set unit($name) $prefix }
    set open $left
  }
  puts "cells by unit: [array size unit] assigned, [llength $open] left without a unit"
}

# The eight highlight groups of the viewer in their order
set group_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

proc unit_sizes {} {
  global unit
  foreach name [array names unit] { incr cells($unit($name)) }
  set sizes {}
  foreach prefix [array names cells] { lappend sizes $prefix $cells($prefix) }
  return [lsort -stride 2 -index 1 -integer -decreasing $sizes]
}

# The largest units get a group each, the others stay grey with the clock
# tree and the cells left without a unit.
proc highlight_units {sizes} {
  global unit
  set group 0
  foreach {prefix cells} [lrange $sizes 0 15] {
    set group_of($prefix) $group
    incr group
  }
  foreach name [array names unit] {
    if {[info exists group_of($unit($name))]} {
      gui::highlight_inst $name $group_of($unit($name))
    }
  }
}

proc draw_legend {sizes x y size pixels_per_micron} {
  set pitch [expr {1.5 * $size / $pixels_per_micron}]
  set swatch [expr {2.0 * $size / $pixels_per_micron}]
  add_label -position [list $x $y] -anchor "left center" -color white -size $size "Cells by unit"
  foreach {prefix cells} [lrange $sizes 0 15] color $::group_colors {
    set y [expr {$y - $pitch}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size $size "\u25a0"
    add_label -position [list [expr {$x + $swatch}] $y] -anchor "left center" -color white -size $size "$prefix $cells"
  }
  set others [lrange $sizes 16 end]
  set y [expr {$y - $pitch}]
  add_label -position [list $x $y] -anchor "left center" -color #a0a0a0 -size $size "\u25a0"
  set lines {}
  if {[llength $others]} {
    lappend lines [lrange $others 0 1]
  }
  if {[llength $others] > 2} {
    set rest 0
    foreach {prefix cells} [lrange $others 2 end] { incr rest $cells }
    lappend lines "[expr {[llength $others] / 2 - 1}] smaller units $rest"
  }
  lappend lines "clock tree" "wide-net buffers"
  foreach line $lines {
    add_label -position [list [expr {$x + $swatch}] $y] -anchor "left center" -color white -size $size $line
    set y [expr {$y - $pitch}]
  }
}

# ----------------------------------------------------------------------------
# Placement pictures
# ----------------------------------------------------------------------------

# Cells and macro outlines only: no wires, fillers, taps or macro blockages.
foreach control {Layers/* Nets/* Tracks/* Instances/Physical/* Misc/Instances/Names Misc/Instances/Blockages Misc/Scale\ bar} {
  gui::set_display_controls $control visible false
}

# The legend stands right of the die.
set legend_width [expr {0.3 * ($die_x1 - $die_x0)}]
set margin 3.0
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
               [expr {$die_x1 + $legend_width}] [expr {$die_y1 + $margin}]]
set area_width [expr {[lindex $area 2] - [lindex $area 0]}]

if {[info exists ::env(PLACEMENT_PNG)] || [info exists ::env(SMALL_PNG)]} {
  assign_units
  set sizes [unit_sizes]
  puts "units: $sizes"
  highlight_units $sizes
}

foreach {variable width size} {PLACEMENT_PNG 1600 12 SMALL_PNG 800 8} {
  if {![info exists ::env($variable)]} continue
  set pixels_per_micron [expr {$width / $area_width}]
  gui::clear_labels
  label_macros $size $pixels_per_micron
  draw_legend $sizes [expr {$die_x1 + 2 * $margin}] [expr {$die_y1 - $margin}] $size $pixels_per_micron
  save_image -area $area -width $width [file normalize $::env($variable)]
  puts "wrote $::env($variable)"
}
gui::clear_labels
gui::clear_highlights -1

# ----------------------------------------------------------------------------
# Routing picture
# ----------------------------------------------------------------------------

# Signal wires on M2 to M7 over the macro outlines. The supply nets, cell
# rails and the M8 and M9 mesh are left out, since they cover the routing.
if {[info exists ::env(ROUTED_PNG)]} {
  foreach control {Layers/* Nets/*} {
    gui::set_display_controls $control visible true
  }
  foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M8 Layers/M9 Layers/V7 Layers/V8 Instances/StdCells/*} {
    gui::set_display_controls $control visible false
  }
  save_image -area [list $die_x0 $die_y0 $die_x1 $die_y1] -width 1600 [file normalize $::env(ROUTED_PNG)]
  puts "wrote $::env(ROUTED_PNG)"
}
