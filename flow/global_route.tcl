# ============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set timing_corners {ss ff}
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl
source flow/sram_clock.tcl
source flow/reports.tcl
source flow/hold_margin.tcl
source $::env(LAYOUT_HOOKS)

read_db $flow_dir/6_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_with_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/6_2_congestion.rpt -congestion_iterations $route_iterations
estimate_parasitics -global_routing
report_stage $flow_dir/6_2_grt_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
with_scan_enable_free { repair_design_all_ports -slew_margin $slew_margin }
repair_timing -setup -setup_margin $setup_margin
widen_input_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_2_congestion.rpt
check_placement
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

file delete $flow_dir/6_2_grt_clock.rpt
set leads [report_clock_offsets $flow_dir/6_2_grt_clock.rpt "global route"]
report_stage $flow_dir/6_2_grt
check_sram_clock_lead $leads ff $sram_clock_least

# Detailed routing starts only on a layout that nearly meets setup.
set setup [worst_slack_in ss max]
if {$setup < $route_setup_floor} {
  error "setup at SS is $setup ps after global route, under the $route_setup_floor ps that detailed routing needs"
}

write_db      $flow_dir/6_2_grt.odb
write_def     $flow_dir/6_2_grt.def
write_guides  $flow_dir/6_2_grt.guide
