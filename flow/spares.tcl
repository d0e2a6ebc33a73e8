# ============================================================================
# spares.tcl : spare groups on a grid, placed after global placement
# ============================================================================

# Sourced by global_place.tcl when FLOW_SPARES names a spare plan. Runs after
# global placement and scan stitching and before legalization, so that the
# standard cells are legalized around the groups. Each group is two rows of
# cells (the plan's list) on site and row, clear of macros, their halos, taps
# and one another. Every input is tied, outputs stay unconnected, the gates
# and ties are dont_touch, and the flop's clock is held low by the low tie,
# so it is no clock sink and no scan chain member. Groups are FIRM from here
# on, so that no later placement moves them.

source $::env(FLOW_SPARES)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
proc spare_dbu {um} { return [expr {round($um * [[ord::get_db_block] getDefUnits])}] }

# ----------------------------------------------------------------------------
# Rows, and what no group may overlap
# ----------------------------------------------------------------------------

# Row segments by their origin y: {xmin xmax orient}
set rows_by_y [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

# Fixed cells (taps, macros) and placement blockages, as boxes
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
  }
  return 0
}

# The row segment at y that holds [x0, x1], or ""
proc row_segment {y x0 x1} {
  global rows_by_y
  if {![dict exists $rows_by_y $y]} { return "" }
  foreach segment [dict get $rows_by_y $y] {
    lassign $segment xmin xmax orient
    if {$x0 >= $xmin && $x1 <= $xmax} { return $segment }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Group shape
# ----------------------------------------------------------------------------

set row_widths {0 0}
set members {}
foreach {name master_name row} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spare master $master_name not found" }
  set offset [lindex $row_widths $row]
  lappend members [list $name $master $row $offset]
  lset row_widths $row [expr {$offset + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# The lower-left corner that places a group nearest (x, y), as
# {distance x0 row_y box}, or "" if none lies within the reach. Candidates
# are tried nearest first, by sites and rows.
proc group_place {x y placed reach} {
  global row_ys site_width row_height group_width keepouts
  set window [list [expr {$x - $reach - $group_width}] [expr {$y - $reach - 2 * $row_height}] \
                   [expr {$x + $reach + $group_width}] [expr {$y + $reach + 2 * $row_height}]]
  set near {}
  foreach box [concat $keepouts $placed] {
    if {[overlaps $box [list $window]]} { lappend near $box }
  }
  set candidates {}
  set steps [expr {$reach / $site_width}]
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height - $y)}]
    if {$dy > $reach} continue
    for {set step -$steps} {$step <= $steps} {incr step} {
      set dx [expr {abs($step) * $site_width}]
      lappend candidates [list [expr {hypot($dx, $dy)}] $row_y $step]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance row_y step
    if {$distance > $reach} break
    set upper [expr {$row_y + $row_height}]
    set x0 [expr {$x - $group_width / 2 + $step * $site_width}]
    set lower [row_segment $row_y $x0 [expr {$x0 + $group_width}]]
    if {$lower eq ""} continue
    # on the site grid of the lower row
    set x0 [expr {[lindex $lower 0] + (($x0 - [lindex $lower 0]) / $site_width) * $site_width}]
    set x1 [expr {$x0 + $group_width}]
    if {[row_segment $row_y $x0 $x1] eq "" || [row_segment $upper $x0 $x1] eq ""} continue
    set box [list $x0 $row_y $x1 [expr {$upper + $row_height}]]
    if {[overlaps $box $near]} continue
    return [list [expr {hypot($x0 + $group_width / 2.0 - $x, $upper - $y)}] $x0 $row_y $box]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set pitch_x [spare_dbu $spare_pitch_x]
set pitch_y [spare_dbu $spare_pitch_y]
set columns [expr {round(double([$core dx]) / $pitch_x)}]
set lines   [expr {round(double([$core dy]) / $pitch_y)}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch_y) / 2}]

set placed {}
set centers {}
set groups 0
set left_out {}
set report [open $::env(FLOW_DIR)/spares.rpt w]
puts $report "# group column line target_x target_y x y offset_um"

# One group at the free place nearest (gx, gy), named NAME; 0 if none
proc add_group {group gx gy column line reach} {
  global block members row_height group_width spare_high_inputs spare_tie_high spare_tie_low \
         spare_flop placed centers report dbu groups
  set spot [group_place $gx $gy $placed $reach]
  if {$spot eq ""} { return 0 }
  lassign $spot distance x0 row_y box
  lappend placed $box
  lappend centers [list [expr {$x0 + $group_width / 2}] [expr {$row_y + $row_height}]]

  set tie_high [odb::dbNet_create $block "${group}_tie_high"]
  set tie_low  [odb::dbNet_create $block "${group}_tie_low"]
  foreach member $members {
    lassign $member name master row offset
    set inst [odb::dbInst_create $block $master "${group}_$name"]
    set y [expr {$row_y + $row * $row_height}]
    lassign [row_segment $y $x0 [expr {$x0 + $group_width}]] - - orient
    $inst setOrient $orient
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {$name eq $spare_tie_high} { $iterm connect $tie_high }
        if {$name eq $spare_tie_low}  { $iterm connect $tie_low }
        continue
      }
      $iterm connect [expr {$name in $spare_high_inputs ? $tie_high : $tie_low}]
    }
    if {$name ne $spare_flop} { $inst setDoNotTouch 1 }
  }
  foreach net [list $tie_high $tie_low] { $net setDoNotTouch 1 }
  puts $report [format "%s %s %s %.3f %.3f %.3f %.3f %.2f" $group $column $line \
    [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($row_y) / $dbu}] [expr {$distance / $dbu}]]
  incr groups
  return 1
}

# The grid
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {$origin_x + $column * $pitch_x}]
    set gy [expr {$origin_y + $line * $pitch_y}]
    set group [format "%sc%02d_l%02d" $spare_prefix $column $line]
    if {![add_group $group $gx $gy $column $line [spare_dbu $spare_reach]]} { lappend left_out "$column,$line" }
  }
}
set grid_groups $groups

# Fill: standard-cell rows farther than spare_cover from every group, sampled
# every spare_sample along every fourth row, take a group of their own. The
# first such sample, in rows from south to north, takes a group at the free
# place nearest the point spare_fill_step north of it, else nearest itself.
proc uncovered {} {
  global rows_by_y row_ys centers spare_cover spare_sample
  set limit [spare_dbu $spare_cover]
  set step [spare_dbu $spare_sample]
  set index 0
  foreach y $row_ys {
    if {[incr index] % 4} continue
    foreach segment [dict get $rows_by_y $y] {
      lassign $segment xmin xmax
      for {set x $xmin} {$x <= $xmax} {incr x $step} {
        set covered 0
        foreach center $centers {
          lassign $center cx cy
          if {abs($cx - $x) <= $limit && abs($cy - $y) <= $limit && hypot($cx - $x, $cy - $y) <= $limit} {
            set covered 1; break
          }
        }
        if {!$covered} { return [list $x $y] }
      }
    }
  }
  return ""
}

set fill 0
while {[set point [uncovered]] ne ""} {
  lassign $point x y
  set group [format "%sf%02d" $spare_prefix $fill]
  set north [expr {min($y + [spare_dbu $spare_fill_step], [$core yMax] - 2 * $row_height)}]
  if {![add_group $group $x $north - - [spare_dbu $spare_reach]] &&
      ![add_group $group $x $y - - [spare_dbu $spare_fill_reach]]} {
    error [format "no free place for a group near (%.2f, %.2f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  incr fill
}
close $report
global_connect

puts [format "spares: %d groups of %d cells, %d on a %d x %d grid (%.2f x %.2f um) with %d points left out (%s), %d to fill" \
  $groups [llength $members] $grid_groups $columns $lines $spare_pitch_x $spare_pitch_y [llength $left_out] $left_out $fill]
if {$groups == 0} { error "no spare group placed" }
