# ============================================================================
# cts.tcl : clock tree, SRAM clock lead and timing repair
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set timing_corners {ss ff}
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
source flow/sram_clock.tcl
source flow/reports.tcl
source $::env(LAYOUT_HOOKS)

read_db $flow_dir/5_2_place.odb
read_constraints constraints/func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set_sram_clock_lead $sram_clock_lead
build_clock_tree $clock_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size
set ::clock_tree_built 1

# Port budgets now count from the mean arrival of the built tree.
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $flow_dir/6_1_cts_clock.rpt
report_clock_offsets $flow_dir/6_1_cts_clock.rpt "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

with_scan_enable_free { repair_design_all_ports -slew_margin $slew_margin }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

set leads [report_clock_offsets $flow_dir/6_1_cts_clock.rpt "after repair"]
report_stage $flow_dir/6_1_cts
check_sram_clock_lead $leads ff $sram_clock_least

write_db      $flow_dir/6_1_cts.odb
write_def     $flow_dir/6_1_cts.def
