# ============================================================================
# cts.tcl : clock tree, SRAM clock lead and timing repair
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set timing_corners {ss ff}
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl
source flow/sram_clock.tcl
source flow/reports.tcl
source flow/hold_margin.tcl
source $::env(LAYOUT_HOOKS)

read_db $flow_dir/5_2_place.odb
read_constraints $::env(FLOW_SDC_DIR)/func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each SRAM is aimed at the earliest of its own driving flops, whose place in
# the tree is known only once the tree is built. A trial tree gives each
# SRAM's lead at SS, and the ask is corrected by the miss for the next trial.
# A change of one SRAM's ask moves other branches by up to about 10 ps, so
# the trials may not settle. The trial whose least lead is highest is then
# built again, since a short lead costs hold and a long one only input setup.
proc build_sram_clock_tree {drivers asked} {
  global clock_skew clock_root_buffer clock_buffers clock_cluster_size
  set_sram_clock_leads $drivers $asked
  build_clock_tree $clock_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set drivers [sram_drivers]
set asked {}
foreach item $drivers {
  dict set asked [get_full_name [lindex $item 0]] $sram_clock_lead
}
set best {}
# With sram_trial_arrival set, every round is built, and of the trials whose
# least lead at FF reaches sram_clock_least the one with the earliest mean
# flop arrival at SS is kept, since that arrival counts into every port
# budget. Without such a trial the highest least lead at SS is kept.
set by_arrival [expr {[info exists sram_trial_arrival] && $sram_trial_arrival}]
set kept_arrival {}
for {set round 1} {$round <= $sram_lead_rounds} {incr round} {
  begin_layout_trial
  build_sram_clock_tree $drivers $asked
  set leads [sram_leads $drivers ss]
  set least [tcl::mathfunc::min {*}[dict values $leads]]
  set most [tcl::mathfunc::max {*}[dict values $leads]]
  puts [format "SRAM clock trial %d: leads at SS %.1f to %.1f ps over the own driving flops" $round $least $most]
  if {$by_arrival} {
    set least_ff [tcl::mathfunc::min {*}[dict values [sram_leads $drivers ff]]]
    set ::clock_tree_built 1
    set arrival [mean_clock_arrival core_clk ss]
    unset ::clock_tree_built
    puts [format "SRAM clock trial %d: least lead at FF %.1f ps, mean flop arrival at SS %.1f ps" $round $least_ff $arrival]
    if {$least_ff >= $sram_clock_least && (![llength $kept_arrival] || $arrival < [lindex $kept_arrival 0])} {
      set kept_arrival [list $arrival $round $asked]
    }
  }
  if {![llength $best] || $least > [lindex $best 0]} { set best [list $least $round $asked] }
  set settled [expr {$sram_clock_lead - $least <= $sram_lead_accuracy && $most - $sram_clock_lead <= 3 * $sram_lead_accuracy}]
  set last [expr {(!$by_arrival && $settled) || $round == $sram_lead_rounds}]
  if {$last && [llength $kept_arrival]} {
    set best [list {} [lindex $kept_arrival 1] [lindex $kept_arrival 2]]
  }
  end_layout_trial [expr {$last && [lindex $best 1] == $round}]
  if {$last} break
  dict for {name lead} $leads {
    dict set asked $name [expr {[dict get $asked $name] + $sram_clock_lead - $lead}]
  }
}
if {[lindex $best 1] != $round} {
  puts "SRAM clock: the tree of trial [lindex $best 1] is built again"
  build_sram_clock_tree $drivers [lindex $best 2]
}
set ::clock_tree_built 1

# Port budgets now count from the mean arrival of the built tree.
read_constraints $::env(FLOW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $flow_dir/6_1_cts_clock.rpt
report_clock_offsets $flow_dir/6_1_cts_clock.rpt "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

with_scan_enable_free { repair_design_all_ports -slew_margin $slew_margin }
repair_timing -setup -setup_margin $setup_margin
widen_input_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

set leads [report_clock_offsets $flow_dir/6_1_cts_clock.rpt "after repair"]
report_stage $flow_dir/6_1_cts
check_sram_clock_lead $leads ff $sram_clock_least

write_db      $flow_dir/6_1_cts.odb
write_def     $flow_dir/6_1_cts.def
