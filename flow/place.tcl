# ============================================================================
# place.tcl : timing-driven placement and repair at the slow corner
# ============================================================================

set flow_dir $::env(FLOW_DIR)
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

read_db $flow_dir/5_1_global.odb
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
source flow/sram_clock.tcl
set_sram_clock_lead $sram_clock_lead

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Placement with timing
# ----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density -skip_io
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers and design rules
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# scan_en stays constant in functional timing, so its buffer tree is asked
# for by name.
repair_design_all_ports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1 > $flow_dir/5_2_place_wns.rpt
report_tns -digits 1 >> $flow_dir/5_2_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $flow_dir/5_2_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/5_2_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/5_2_place_limits.rpt
report_net scan_en > $flow_dir/5_2_place_scan_en.rpt
report_design_area

write_db      $flow_dir/5_2_place.odb
write_def     $flow_dir/5_2_place.def
write_verilog $flow_dir/5_2_place.v
