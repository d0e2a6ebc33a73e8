# ============================================================================
# e1_entry.tcl : E0's setup slack where the hold enters
# ============================================================================

# ENTRY_DB and ENTRY_SPEF give E0's layout and its SS extraction. The net
# is found as the gate list finds it: the FIFO room term at pin C of the read
# start gate that drives u_replay.read_valid.

set timing_corners ss
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl

read_db $::env(ENTRY_DB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ENTRY_SPEF)
source eco/e1_lookup.tcl

set net [walk u_replay.read_valid D {B C}]
set name [$net getName]
set path [lindex [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1] 0]
puts [format "entry net %s (FIFO room term of the read start): setup slack at SS %.1f ps, from %s to %s" $name \
  [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -through [get_nets $name] -path_delay max -fields {cap slew} -digits 1
