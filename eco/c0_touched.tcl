# ============================================================================
# c0_touched.tcl : setup at the pins that the C0 change touches
# ============================================================================

# ECO_DB and ECO_SPEF name a C0 layout and its extraction, ECO_CHANGES the
# change list and ECO_OUT the prefix of the report and table written.

set out $::env(ECO_OUT)
set timing_corners ss
define_corners ss
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
source eco/b0_settings.tcl

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints constraints/b0/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(ECO_SPEF)

# Changed cells: those the list adds and those with a rewired pin
set cells {}
set channel [open $::env(ECO_CHANGES)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] in {add connect}} { dict set cells [lindex $fields 1] 1 }
}
close $channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

set rows {}
dict for {name flag} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "changed cell $name is not in the layout" }
  lassign [$inst getLocation] x y
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  lappend rows [list $name [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] \
                  [format %.3f [expr {$y / double($dbu)}]] [expr {$core_top - $y / double($dbu) <= $north_band}] $worst]
}

set channel [open $out.tsv w]
puts $channel "cell\tmaster\tx\ty\tnorth\tsetup"
foreach row $rows { puts $channel [join $row \t] }
close $channel

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out.paths.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells [dict keys $cells]]] -digits 1 > $out.touched.rpt
