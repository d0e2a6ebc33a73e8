# ============================================================================
# views.tcl : hand-off views of the routed block, one step a session
# ============================================================================

# VIEW_STEP is a corner (ss, tt, ff), a mode (func, shift) or abstract. A
# mode takes the parasitics of the ss corner.
# VIEW_DB names the routed database, VIEW_SDC_DIR the folder of the modes'
# constraints and VIEW_PREFIX the path and name stem of the files, such as
# build/flow/views/sneffels_odp_a0.
set step     $::env(VIEW_STEP)
set prefix   $::env(VIEW_PREFIX)
set sdc_dir  $::env(VIEW_SDC_DIR)

if {$step in {ss tt ff}} {
  set timing_corners [list $step]
} else {
  set timing_corners ss
}
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl

read_db $::env(VIEW_DB)
set ::clock_tree_built 1

switch $step {
  ss - tt - ff {
    # ------------------------------------------------------------------------
    # Parasitics and timing model of one corner
    # ------------------------------------------------------------------------

    # A session that holds several corners gives every model the slow
    # corner's clock-to-output, so each corner has a session of its own.
    # The corner's parasitics were written before this session, from
    # flow/extract.tcl.
    if {![file exists ${prefix}_$step.spef]} { error "no parasitics ${prefix}_$step.spef" }

    # The parent level drives the ports, so the model is written without the
    # driving cells of the block's own constraints (common.sdc leaves them out
    # when timing_view is set). A driver there would be counted into every arc.
    set ::timing_view 1
    read_constraints $sdc_dir/func.sdc
    set_propagated_clock [all_clocks]
    read_spef ${prefix}_$step.spef
    write_timing_model -library_name [file tail $prefix]_$step -cell_name sneffels_odp ${prefix}_$step.lib
  }

  func - shift {
    # ------------------------------------------------------------------------
    # Constraints of one mode
    # ------------------------------------------------------------------------

    # As signed off, drivers included. The port budgets count from the
    # register at the mean clock arrival, which is found on the extracted
    # tree, so the slow corner's parasitics come first.
    read_spef ${prefix}_ss.spef
    read_constraints $sdc_dir/$step.sdc
    set_propagated_clock [all_clocks]
    write_sdc ${prefix}_$step.sdc
  }

  abstract {
    # ------------------------------------------------------------------------
    # Abstract and netlist
    # ------------------------------------------------------------------------

    write_abstract_lef -bloat_occupied_layers $prefix.lef

    # Fillers and taps hold no devices and have no timing view, so the
    # netlist leaves them out.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        foreach pattern [concat $filler_cells $tap_cell] {
          if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
        }
      }
    }
    write_verilog -remove_cells $physical $prefix.v
  }

  default {
    error "unknown view step $step"
  }
}
