# ============================================================================
# round1.tcl : E1 timing round 1, shift hold on the new links
# ============================================================================

# The spare flops' QN reached their chain successors' scan inputs with 3.5
# and 7.0 ps of hold at FF in the flow's timing of the first change, less
# than the flow's hold margin over sign-off. A spare buffer of each flop's
# own group goes into each link.
#                  group          member  flop group
buffer_scan_link   spare_c11_l03  buf0    spare_c11_l03
buffer_scan_link   spare_c12_l07  buf0    spare_c12_l07
