# ============================================================================
# reports.tcl : timing, limit and area reports of a stage
# ============================================================================

# Worst slack over the path groups of one scene
proc worst_slack_in {scene delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format slack_only]
  set worst ""
  foreach {line group slack} [regexp -all -inline -line {^(\S+(?: \S+)?)\s+(-?[\d.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no $delay slack found in $scene" }
  return $worst
}

# Writes PREFIX_timing.rpt, PREFIX_paths.rpt and PREFIX_limits.rpt, and prints
# the summary line that the run table takes.
proc report_stage {prefix} {
  set channel [open ${prefix}_timing.rpt w]
  set summary {}
  foreach scene [lmap item [sta::scenes] { $item name }] {
    set setup [worst_slack_in $scene max]
    set hold [worst_slack_in $scene min]
    puts $channel [format "%-3s setup %8.1f ps   hold %8.1f ps" $scene $setup $hold]
    lappend summary [format "%s setup %.1f hold %.1f" $scene $setup $hold]
  }
  with_output_to_variable tns [list report_tns -max -digits 1]
  puts $channel [string trim $tns]
  close $channel

  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > ${prefix}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> ${prefix}_paths.rpt
  with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
  }
  with_output_to_variable area [list report_design_area]
  puts "stage [file tail $prefix]: [join $summary {, }], [string trim $tns], [string trim $area]"
}
