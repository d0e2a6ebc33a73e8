# ============================================================================
# d0_endpoints.tcl : failing endpoints of a routed layout at D0's figures
# ============================================================================

# ENDPOINTS_DB and ENDPOINTS_SPEF name the layout and its extraction,
# ENDPOINTS_SDC the mode's constraints and ENDPOINTS_CORNER the corner.
# ENDPOINTS_OUT is the prefix of the files written. ENDPOINTS_SLACK, in ps,
# lists the endpoints under it instead of the failing ones.

set out $::env(ENDPOINTS_OUT)
set timing_corners [list $::env(ENDPOINTS_CORNER)]
define_corners {*}$timing_corners
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl

read_db $::env(ENDPOINTS_DB)
set ::clock_tree_built 1
read_constraints $::env(ENDPOINTS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $timing_corners $::env(ENDPOINTS_SPEF)

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set listed_under 0
if {[info exists ::env(ENDPOINTS_SLACK)]} { set listed_under $::env(ENDPOINTS_SLACK) }

# Each failing endpoint with its worst path: start, end, the cells on the way
# and the instance that drives the endpoint. Setup, then hold.
foreach {delay kind} {max setup min hold} {
  set channel [open $out.$kind.tsv w]
  puts $channel [join {endpoint endpoint_master startpoint startpoint_master slack endpoint_clock logic_depth data_delay} \t]
  set ends [find_timing_paths -path_delay $delay -slack_max $listed_under -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    set masters {}
    foreach pin [list $last $first] {
      if {[get_property $pin is_port]} {
        lappend masters port
      } else {
        lappend masters [get_property [get_property $pin instance] ref_name]
      }
    }
    set depth [expr {([llength $points] - 1) / 2}]
    set start_time [get_property [lindex $points 0] arrival]
    set end_time [get_property [lindex $points end] arrival]
    puts $channel [join [list [get_full_name $last] [lindex $masters 0] [get_full_name $first] [lindex $masters 1] \
      [format %.1f [get_property $end slack]] [get_name [get_property $end endpoint_clock]] $depth \
      [format %.1f [expr {$end_time - $start_time}]]] \t]
  }
  close $channel
  puts "$kind: [llength $ends] endpoints under $listed_under ps"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out.paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $out.paths.rpt
report_tns -digits 1
report_wns -digits 1
