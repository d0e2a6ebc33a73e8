# ============================================================================
# pins.tcl : port pins in the hub's order
# ============================================================================

set flow_dir $::env(FLOW_DIR)
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl

read_db $flow_dir/2_floorplan.odb

source $flow_dir/pin_order.tcl

set block [ord::get_db_block]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced} { error "$unplaced ports have no pin" }

write_db  $flow_dir/3_pins.odb
write_def $flow_dir/3_pins.def
