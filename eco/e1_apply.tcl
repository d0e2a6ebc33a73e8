# ============================================================================
# e1_apply.tcl : E1's gate list on E0's routed database
# ============================================================================

# ECO_DB is E0's final database, ECO_GATES the gate list, ECO_ROUNDS the
# timing rounds that follow it (spare buffers and inverters only) and ECO_OUT
# the prefix of the files written: the patched DEF with the changed nets
# unrouted, the list of changed nets and the spares used.

source $::env(FLOW_SETTINGS)
source flow/libraries.tcl

read_db $::env(ECO_DB)
set block [ord::get_db_block]

source eco/e1_lookup.tcl

# ----------------------------------------------------------------------------
# Gate list commands
# ----------------------------------------------------------------------------

set nets    [dict create]
set pins    [dict create]
set changed [dict create]
set original [dict create]
set used    [dict create]
set applied {}

# Each changed net with the pins it had in E0
proc mark {net} {
  global changed original
  if {$net eq "NULL"} return
  set name [$net getName]
  if {![dict exists $changed $name]} {
    dict set original $name [lmap iterm [$net getITerms] { $iterm getId }]
  }
  dict set changed $name $net
}

proc e0_net {name register pin path} {
  global nets
  dict set nets $name [walk $register $pin $path]
}

proc e0_pin {name register pin path last} {
  global pins
  set net [[pin_of [register $register] $pin] getNet]
  foreach step $path { set net [[pin_of [driver $net] $step] getNet] }
  dict set pins $name [pin_of [driver $net] $last]
}

# A net of the list: E0's by its name here, else a new one
proc list_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block "e1_$name"]
    if {$net eq "NULL"} { error "net e1_$name exists in E0" }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

proc spare {group member} {
  global block spare_prefix
  set inst [$block findInst "${group}_$member"]
  if {$inst eq "NULL" || ![string match "${spare_prefix}*" $group]} { error "no spare ${group}_$member" }
  return $inst
}

# Moves a pin to a net, lifting dont_touch from the spare and its ties for
# the edit
proc move {iterm net} {
  global applied
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  $inst setDoNotTouch $touched
  mark $old
  mark $net
  lappend applied [list [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc connect {group member pin name} {
  global used
  set inst [spare $group $member]
  dict set used [$inst getName] 1
  move [pin_of $inst $pin] [list_net $name]
}

proc move_pin {name net} {
  global pins
  move [dict get $pins $name] [list_net $net]
}

# The spare flop joins the chain behind a register: it takes the net that
# fed the register's successor, and its QN feeds the successor.
proc scan {group member name} {
  set flop [spare $group $member]
  set before [register $name]
  set net [[pin_of $before QN] getNet]
  set next ""
  set frontier [list $net]
  while {[llength $frontier] && $next eq ""} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm; break }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend frontier [[pin_of $inst Y] getNet] }
    }
  }
  if {$next eq ""} { error "register $name feeds no scan input: it ends its chain" }
  set chain_net [$next getNet]
  move [pin_of $flop SI] $chain_net
  move $next [[pin_of $flop QN] getNet]
  move [pin_of $flop SE] [[pin_of $before SE] getNet]
  puts "scan: [$flop getName] follows [$before getName] and feeds [[$next getInst] getName]"
}

# A spare buffer between a spare flop's QN and the scan input of its chain
# successor
proc buffer_scan_link {group member flop_group} {
  set flop [spare $flop_group dff]
  set net [[pin_of $flop QN] getNet]
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
  }
  if {$next eq ""} { error "[$flop getName] feeds no scan input" }
  set buffer [spare $group $member]
  dict set ::used [$buffer getName] 1
  set link [list_net "${flop_group}_scan_link"]
  move [pin_of $buffer A] $net
  move [pin_of $buffer Y] $link
  move $next $link
  puts "scan link: [$buffer getName] between [$flop getName] and [[$next getInst] getName]"
}

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------

source $::env(FLOW_SPARES)
source $::env(ECO_GATES)
foreach round $::env(ECO_ROUNDS) {
  puts "timing round: $round"
  source $round
}

# Spare flops that take a clock stay out of dont_touch, as every flop of E0
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match "SDFH*" $master]} { $inst setDoNotTouch 1 }
}

# A net of E0 that only gains pins keeps its wiring, and the router adds
# the branches to the new pins. The old wiring of every other changed net
# goes, and the router lays it again.
set gained {}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set now [lmap iterm [$net getITerms] { $iterm getId }]
  set kept 1
  foreach id [dict get $original $name] {
    if {$id ni $now} { set kept 0 }
  }
  set wire [$net getWire]
  if {$kept && [llength [dict get $original $name]] && $wire ne "NULL"} {
    lappend gained $name
    continue
  }
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open $::env(ECO_OUT).gained.txt w]
foreach name $gained { puts $channel $name }
close $channel

set out $::env(ECO_OUT)
set channel [open $out.changed.txt w]
foreach name [lsort [dict keys $changed]] { puts $channel $name }
close $channel
set channel [open $out.applied.tsv w]
puts $channel [join {instance pin e0_net e1_net} \t]
foreach row $applied { puts $channel [join $row \t] }
close $channel
set channel [open $out.spares.txt w]
foreach name [lsort [dict keys $used]] { puts $channel $name }
close $channel

write_def $out.def
write_db  $out.odb
puts [format "gate list: %d pin moves on %d spares, %d nets changed" \
  [llength $applied] [dict size $used] [dict size $changed]]
