# ============================================================================
# hold_correlation.tcl : hold at FF by endpoint, as the flow or sign-off sees it
# ============================================================================

# CORRELATION_DB names the layout and CORRELATION_OUT the table written.
# With CORRELATION_SPEF the layout is timed as sign-off times it, FF alone on
# its extraction. Without it the layout is globally routed again and timed as
# the flow's repair sees it, SS and FF in one session on routed estimates.

set out $::env(CORRELATION_OUT)
set extracted [info exists ::env(CORRELATION_SPEF)]
if {$extracted} {
  set timing_corners ff
  define_corners ff
} else {
  set timing_corners {ss ff}
}
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

if {$extracted} {
  read_spef -corner ff $::env(CORRELATION_SPEF)
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_with_rules $platform_dir/rcx_patterns.rules
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $route_iterations
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Every endpoint under 40 ps at FF, with the port group of its startpoint
set groups {}
foreach {group ports} [list dma_inputs $::dma_inputs hub_inputs $::hub_inputs] {
  foreach port $ports { dict set groups [get_full_name $port] $group }
}
set ends [find_timing_paths -path_delay min -scenes ff -slack_max 40 -group_path_count 1000000 -endpoint_path_count 1]
set channel [open $out w]
puts $channel "endpoint\tstart_group\tslack"
foreach end $ends {
  set start [get_property [lindex [get_property $end points] 0] pin]
  set group register
  if {[get_property $start is_port]} {
    set group other_inputs
    if {[dict exists $groups [get_full_name $start]]} { set group [dict get $groups [get_full_name $start]] }
  }
  puts $channel "[get_full_name [get_property $end endpoint]]\t$group\t[format %.2f [get_property $end slack]]"
}
close $channel
puts "wrote [llength $ends] endpoints to $out"
