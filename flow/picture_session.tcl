# ============================================================================
# picture_session.tcl : offscreen layout viewer session for pictures
# ============================================================================

# The open layout tool runs this with -gui and QT_QPA_PLATFORM=offscreen,
# since highlights and labels need the viewer. In that mode an error leaves
# the viewer waiting and exit returns 0, so the session prints a closing line
# that make looks for.

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

proc read_layout {def} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $def
}

# Die box in microns
proc die_box {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $microns} }]
}

# ----------------------------------------------------------------------------
# Macro labels
# ----------------------------------------------------------------------------

# One line for each level of the instance name, without the u_ and gen_
# prefixes, the leaf, the SRAM wrapper levels and a level that repeats the
# one above (u_cache.gen_way[3].u_way.u_sram.u_macro gives "cache", "way 3").
proc macro_label_lines {name} {
  set lines {}
  foreach level [lrange [split [string map {\\ {}} $name] .] 0 end-1] {
    regsub {^(u|gen)_} $level {} level
    regsub {\[(\d+)\]$} $level { \1} level
    if {$level in {sram regfile}} continue
    if {[lsearch -glob $lines "$level *"] >= 0} continue
    lappend lines $level
  }
  return $lines
}

# Labels sized in pixels, so the line pitch in microns follows the scale.
proc label_macros {size pixels_per_micron} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set pitch [expr {1.4 * $size / $pixels_per_micron}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    set lines [macro_label_lines [$inst getName]]
    set y [expr {$y + ([llength $lines] - 1) * $pitch / 2}]
    foreach line $lines {
      add_label -position [list $x $y] -anchor center -color white -size $size $line
      set y [expr {$y - $pitch}]
    }
  }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {source $::env(PICTURE_SCRIPT)} message options]} {
  puts "picture session failed: [dict get $options -errorinfo]"
} else {
  puts "picture session done"
}
exit
