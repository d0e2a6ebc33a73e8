# ============================================================================
# b0_whatif.tcl : A0 layout timed at the B0 hold and slew figures
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set timing_corners {ss ff}
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# B0 figures
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
  incr instances
}

with_output_to_variable hold_text {report_check_types -min_delay -violators -format end}
set hold_ends [lsort -unique [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\))} $hold_text]]

with_scan_enable_free {
  with_output_to_variable slew_text {report_check_types -max_slew -violators}
}
set slew_pins [lsort -unique [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\))} $slew_text]]
set slew_nets {}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {[llength $pin]} { dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1 }
}

set budget [expr {int(0.03 * $instances)}]
set estimate [expr {[llength $hold_ends] + [dict size $slew_nets]}]

set channel [open $flow_dir/b0_whatif.rpt w]
puts $channel "B0 what-if on the routed A0 layout: 10 ps hold uncertainty, 110 ps maximum transition"
puts $channel ""
puts $channel [format "%-44s %8d" "instances, without fillers and taps" $instances]
puts $channel [format "%-44s %8d" "ECO budget, 3% of instances" $budget]
puts $channel [format "%-44s %8d" "hold endpoints failing, SS and FF" [llength $hold_ends]]
puts $channel [format "%-44s %8d" "pins over 110 ps" [llength $slew_pins]]
puts $channel [format "%-44s %8d" "nets over 110 ps" [dict size $slew_nets]]
puts $channel [format "%-44s %8d" "cells to add or resize, at least" $estimate]
puts $channel [format "%-44s %8s" "within budget" [expr {$estimate <= $budget ? "yes" : "no"}]]
close $channel
puts [read [open $flow_dir/b0_whatif.rpt]]

report_check_types -min_delay -violators -format end > $flow_dir/b0_whatif_hold.rpt
with_scan_enable_free {
  report_check_types -max_slew -violators > $flow_dir/b0_whatif_slew.rpt
}
