# ============================================================================
# hold_margin.tcl : hold repair margins of the input port groups
# ============================================================================

# The flow can read hold at an input port better than sign-off does, because
# it times both corners in one session and takes the port budgets from a
# reference register chosen for both. Where the settings give
# input_hold_margins, a list of the constraints' port groups and margins in
# ps, each group's minimum input delay is lowered by its excess over
# hold_margin for the repair, so that the repair leaves those ports that much
# further from the limit. Only the flow's session sees the lowered delays.
proc widen_input_hold {} {
  global input_hold_margins hold_margin
  if {![info exists input_hold_margins]} return
  foreach {group margin} $input_hold_margins {
    set extra [expr {$margin - $hold_margin}]
    set_input_delay {*}$::core_outside -min [expr {-$extra}] [set ::$group]
    puts "$group repaired for hold with $margin ps of margin"
  }
}
