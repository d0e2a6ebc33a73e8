# ============================================================================
# checks_bad.tcl : each stage check fails on a spoiled layout
# ============================================================================

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl

read_db $flow_dir/4_pdn.odb
set block [ord::get_db_block]
set missed 0

# A check must stop with an error whose text holds the expected words.
proc expect_failure {name expected script} {
  global missed
  if {![catch {uplevel 1 $script} message]} {
    puts "MISSED  $name: the check passed"
    incr missed
  } elseif {![string match "*$expected*" $message]} {
    puts "MISSED  $name: failed for another reason: $message"
    incr missed
  } else {
    puts "FAILED  $name, as it must: [lindex [split $message \n] 0]"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks alone leave every port unconstrained. This runs first, since a
# later read adds to the constraints already read.
set spoiled $flow_dir/checks_bad.sdc
set channel [open $spoiled w]
puts $channel "create_clock -name core_clk -period 1000 \[get_ports core_clk\]"
puts $channel "create_clock -name csr_clk -period 10000 \[get_ports csr_clk\]"
close $channel
read_constraints $spoiled
expect_failure "unconstrained endpoint" "check_setup is not clean" {
  check_constrained
}

set channel [open $spoiled w]
puts $channel "source constraints/func.sdc"
puts $channel "set_false_path -hold -to \[get_pins no_such_register/D\]"
close $channel
expect_failure "constraint that matches nothing" "warnings" {
  read_constraints $spoiled
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 10}] $y
expect_failure "macro off its grid" "is off the" {
  check_macros
}
$macro setLocation $x $y

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set cell ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} { set cell $inst; break }
}
[$cell findITerm VDD] disconnect
expect_failure "unconnected supply pin" "supply pins are not on their nets" {
  check_supplies
}

if {$missed} { error "$missed stage checks passed a spoiled layout" }
puts "every stage check failed on its spoiled layout"
