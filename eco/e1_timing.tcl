# ============================================================================
# e1_timing.tcl : E1's timing in one mode and corner
# ============================================================================

# TIMING_DB, TIMING_SPEF, TIMING_SDC and TIMING_CORNER give the layout, its
# extraction, the mode's constraints and the corner. TIMING_NETS lists nets
# whose worst paths are reported. TIMING_OUT is the report written.

set timing_corners [list $::env(TIMING_CORNER)]
define_corners {*}$timing_corners
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $timing_corners $::env(TIMING_SPEF)

set channel [open $::env(TIMING_OUT) w]
foreach {delay kind} {max setup min hold} {
  puts $channel [format "%s worst %.1f ps" $kind [sta::worst_slack_cmd $delay]]
}
foreach name $::env(TIMING_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} { puts $channel "net $name: not found"; continue }
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { puts $channel "net $name $kind: no path"; continue }
    set path [lindex $paths 0]
    puts $channel [format "net %-28s %-5s %7.1f ps  from %s to %s" $name $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $channel
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
