# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Reads an SDC and stops on any warning, so that a constraint which matches
# nothing fails the stage.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*(?:\[WARNING|Warning:).*$} $text]
  if {[llength $warnings]} {
    error "reading $file gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# Unconstrained endpoints, unclocked registers, missing delays and loops
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    error "check_setup is not clean:\n$text"
  }
}

# Every macro placed inside the core, on the macro grid, overlapping nothing
proc check_macros {} {
  global core_margin macro_grid_x macro_grid_y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} { error "macro $name is not placed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {offset grid} [list [expr {[$box xMin] - [$core xMin]}] $macro_grid_x \
                                [expr {[$box yMin] - [$core yMin]}] $macro_grid_y] {
      set step [ord::microns_to_dbu $grid]
      if {$offset % $step} { error "macro $name is off the $grid um grid" }
    }
    foreach {other xmin ymin xmax ymax} $boxes {
      if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "checked [expr {[llength $boxes] / 5}] macros"
}

# Every supply pin on its net, and both nets whole
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are not on their nets" }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, so the timer gives its tree
# no slew, while sign-off judges that slew all the same. Design-rule repair
# and reports of that tree run with the case analysis lifted, and the
# functional value is set again after.
proc with_scan_enable_free {script} {
  unset_case_analysis [get_ports scan_en]
  set code [catch {uplevel 1 $script} result]
  set_case_analysis 0 [get_ports scan_en]
  return -code $code $result
}
