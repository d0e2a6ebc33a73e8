# ============================================================================
# hold_margin.tcl : hold repair margin of the input ports
# ============================================================================

# The flow reads hold at the core_clk input ports up to 17.4 ps better than
# sign-off, because it times both corners in one session and takes the port
# budgets from a reference register chosen for both. Where the settings give
# input_hold_margin, the ports' minimum input delay is lowered by its excess
# over hold_margin for the repair, so that the repair leaves them that much
# further from the limit. Only the flow's session sees the lowered delay.
proc widen_input_hold {} {
  global input_hold_margin hold_margin
  if {![info exists input_hold_margin]} return
  set extra [expr {$input_hold_margin - $hold_margin}]
  set_input_delay {*}$::core_outside -min [expr {-$extra}] $::dma_inputs
  set_input_delay {*}$::core_outside -min [expr {-$extra}] $::hub_inputs
  puts "input ports repaired for hold with $input_hold_margin ps of margin"
}
