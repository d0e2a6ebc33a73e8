# ============================================================================
# e1_finish.tcl : E1's spliced layout read, extracted and timed
# ============================================================================

# ECO_DEF is the spliced DEF. Cells, places and fill are E0's, so no filler
# step runs.

set flow_dir $::env(FLOW_DIR)
set timing_corners {ss ff}
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl
source flow/sram_clock.tcl
source flow/reports.tcl
source $::env(LAYOUT_HOOKS)

read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

check_placement
check_supplies
lassign [route_faults $flow_dir/6_final_markers.rpt] markers faults
puts "routing markers $markers, wiring faults $faults in the spliced layout"
if {$markers || $faults} { error "the spliced layout has $markers routing markers and $faults wiring faults" }

write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
write_sdc     $flow_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/6_final.spef
}

file delete $flow_dir/6_final_clock.rpt
set leads [report_clock_offsets $flow_dir/6_final_clock.rpt "extracted"]
report_stage $flow_dir/6_final
check_sram_clock_lead $leads ff $sram_clock_least
