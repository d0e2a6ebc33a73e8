# ============================================================================
# views.tcl : hand-off timing view of one corner, and the abstract
# ============================================================================

# Run once a corner, with VIEW_CORNER set, because a session that holds
# several corners gives every view the slow clock-to-output.
set flow_dir $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
# The parent level drives the ports, so the view leaves the drivers out.
set ::timing_view 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/6_final.spef

file mkdir $flow_dir/views
write_timing_model -library_name sneffels_odp_$corner $flow_dir/views/sneffels_odp_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/views/sneffels_odp.lef
}
