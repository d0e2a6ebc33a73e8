# ============================================================================
# layout_hooks.tcl : flow steps in the layout tool's own commands
# ============================================================================

# The flow scripts in flow/ call these procs for the steps that the open
# layout tool's commands do not cover. Another layout tool needs its own
# version of this file, named by LAYOUT_HOOKS.

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Design-rule repair that also buffers ports under case analysis, so that
# scan_en gets its buffer tree
proc repair_design_all_ports {args} {
  repair_design -case_ports {*}$args
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The latencies set on clock pins (the SRAM lead) are built into the tree as
# skew and then removed from the constraints. SKEW bounds all other skew.
proc build_clock_tree {skew args} {
  clock_tree_synthesis {*}$args -max_skew $skew -latency_as_skew
}

# Trials: a step that is tried, judged and then kept or taken back with its
# wiring and constraints
proc begin_layout_trial {} {
  begin_trial
}

proc end_layout_trial {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# ----------------------------------------------------------------------------
# Routing estimates
# ----------------------------------------------------------------------------

# Estimates on global routes then foretell the extraction of these rules.
proc estimate_with_rules {rules} {
  set_extraction_rules_file $rules
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Router markers and wiring faults on the routed design, as {markers faults};
# the markers are listed in the report file.
proc route_faults {report} {
  detailed_route -check_only -output_drc $report
  set markers [regexp -all -line {^violation type:} [read [open $report]]]
  set faults [check_wiring]
  list $markers $faults
}
