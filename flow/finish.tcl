# ============================================================================
# finish.tcl : fillers, extraction, final reports and outputs
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set timing_corners {ss ff}
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl
source flow/sram_clock.tcl
source flow/reports.tcl
source $::env(LAYOUT_HOOKS)

read_db $flow_dir/6_3_route.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement
check_supplies

lassign [route_faults $flow_dir/6_final_markers.rpt] markers faults
puts "routing markers $markers, wiring faults $faults after the fillers"
if {$markers || $faults} { error "fillers left $markers routing markers and $faults wiring faults" }

# The router's patches are lost by extraction, so the layout is written first.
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
