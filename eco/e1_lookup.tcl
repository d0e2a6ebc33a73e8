# ============================================================================
# e1_lookup.tcl : E0's registers and nets found by name
# ============================================================================

set block [ord::get_db_block]


# Registers by their RTL name, the part of the instance name before '$'
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} { dict lappend registers $base $inst }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "no register $name" }
  set found [dict get $registers $name]
  if {[llength $found] != 1} { error "register $name names [llength $found] instances" }
  return [lindex $found 0]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return $iterm
}

# The cell that drives a net, buffers and hold cells passed
proc driver {net} {
  while 1 {
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set found [$iterm getInst] }
    }
    if {$found eq ""} { error "net [$net getName] has no driving cell" }
    if {![regexp {^(BUF|HB)} [[$found getMaster] getName]]} { return $found }
    set net [[pin_of $found A] getNet]
  }
}

# A register's pin, then the pins taken at each driver on the way back
proc walk {name pin pins} {
  set net [[pin_of [register $name] $pin] getNet]
  foreach step $pins {
    set net [[pin_of [driver $net] $step] getNet]
  }
  if {$net eq "NULL"} { error "walk from $name/$pin by $pins ends on no net" }
  return $net
}

