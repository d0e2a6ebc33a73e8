# ============================================================================
# e1_route.tcl : the changed nets routed around E0's held wiring
# ============================================================================

# ECO_HELD is the DEF in which every unchanged net is special wiring, ECO_OUT
# the prefix of the files written. Only the changed nets are routed.

source $::env(FLOW_SETTINGS)
source $::env(ECO_SETTINGS)
source flow/libraries.tcl

read_def $::env(ECO_HELD)
set out $::env(ECO_OUT)

set_routing_layers -signal $eco_signal_layers -clock $eco_clock_layers
set_global_routing_layer_adjustment $eco_signal_layers $eco_adjustment

global_route -guide_file $out.guide -congestion_iterations 50 -verbose
detailed_route -output_drc $out.drc.rpt -verbose 1
check_antennas -report_file $out.antenna.rpt

write_def $out.def
