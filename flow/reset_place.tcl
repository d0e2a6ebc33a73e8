# ============================================================================
# reset_place.tcl : reset synchronizer flops fixed beside their pin
# ============================================================================

# The flops of reset_sync_cells are stacked one to a row in the lowest rows
# that reach the pin of reset_sync_port, each on the free site nearest the
# pin (tap cells stand in every row), and set FIRM so that placement and
# legalization keep them there.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm $reset_sync_port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] < [llength $reset_sync_cells]} {
  error "reset_place: only [llength $rows] rows reach the pin of $reset_sync_port"
}

foreach name $reset_sync_cells item [lrange $rows 0 [expr {[llength $reset_sync_cells] - 1}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "reset_place: no instance $name" }
  lassign $item y row
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set nearest [expr {round(double($pin_x - $width / 2 - $origin) / $site)}]
  set blocked {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$other getBBox]
    if {[$box yMin] < $y + [[$row getSite] getHeight] && [$box yMax] > $y} {
      lappend blocked [list [$box xMin] [$box xMax]]
    }
  }
  set x ""
  for {set step 0} {$step < 200 && $x eq ""} {incr step} {
    foreach side {-1 1} {
      set left [expr {$origin + ($nearest + $side * $step) * $site}]
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} { set free 0; break }
      }
      if {$free} { set x $left; break }
    }
  }
  if {$x eq ""} { error "reset_place: no free site for $name near the pin" }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "reset_place: %s at %.3f %.3f um" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
