# ============================================================================
# global_place.tcl : first global placement and scan stitching
# ============================================================================

set flow_dir $::env(FLOW_DIR)
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl

read_db $flow_dir/4_pdn.odb
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
source flow/sram_clock.tcl
set_sram_clock_lead $sram_clock_lead

set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Reset synchronizers beside their pin, where the revision's settings name them
if {[info exists reset_sync_cells]} {
  source flow/reset_place.tcl
}

global_placement -density $place_density -skip_io

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
check_constrained

# Spare groups, where the revision's make file names a spare plan
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) ne ""} {
  source flow/spares.tcl
}

detailed_placement
check_placement

write_db      $flow_dir/5_1_global.odb
write_def     $flow_dir/5_1_global.def
write_verilog $flow_dir/5_1_global.v
