# ============================================================================
# floorplan.tcl : outline, macro placement, rows, taps and scan flops
# ============================================================================

set flow_dir $::env(FLOW_DIR)
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl

read_verilog $flow_dir/synth.v
link_design sneffels_odp
read_constraints $::env(FLOW_SDC_DIR)/func.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

source $flow_dir/outline.tcl
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Macros of one master, keyed by the indices in their names, whatever the
# escaping of the flattened hierarchy.
proc macros_by_index {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> first second]} continue
    dict set found "$first$second" [$inst getName]
  }
  return $found
}

proc on_grid {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

set placed_macros {}
proc put_macro {name x y orientation} {
  global macro_grid_x macro_grid_y core_left core_bottom placed_macros
  set x [expr {$core_left + [on_grid [expr {$x - $core_left}] $macro_grid_x]}]
  set y [expr {$core_bottom + [on_grid [expr {$y - $core_bottom}] $macro_grid_y]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lappend placed_macros $name
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set ways    [macros_by_index $block fakeram_256x128    {gen_way\D*(\d+)()}]
set banks   [macros_by_index $block fakeregfile_128x64 {u_stream\D*gen_bank\D*(\d+)()}]
set halves  [macros_by_index $block fakeregfile_128x64 {u_replay\D*gen_pair\D*(\d+)\D*u_(low|high)}]
set waiters [macros_by_index $block fakeregfile_64x64  {(u_tracker)\D*(u_waiters)}]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {[dict size $ways] != 8 || [dict size $banks] != 4 || [dict size $halves] != 8 ||
    [dict size $waiters] != 1 || $macro_count != 21} {
  error "found [dict size $ways] ways, [dict size $banks] stream banks, [dict size $halves] replay halves\
         and [dict size $waiters] waiter pools among $macro_count macros, not 8, 4, 8 and 1 of 21"
}

set way_width    16.72
set way_height   84.0
set bank_width   8.36
set bank_height  33.6

# The macros' pins are all on their west edge in R0, so MY turns them east.

# Stream banks stacked on the west edge, pins east towards the intake
set level $core_bottom
for {set bank 0} {$bank < 4} {incr bank} {
  set level [lindex [put_macro [dict get $banks $bank] $core_left $level MY] 1]
}

# Ways along the south edge in back-to-back pairs. Each pair's pins face a
# channel that holds its tag compare and payload registers.
set left [expr {$core_left + $bank_width + $stream_channel}]
for {set pair 0} {$pair < 4} {incr pair} {
  set right [lindex [put_macro [dict get $ways [expr {2 * $pair}]] $left $core_bottom MY] 0]
  set left [lindex [put_macro [dict get $ways [expr {2 * $pair + 1}]] [expr {$right + $way_channel}] $core_bottom R0] 0]
}
set ways_right $left

# Replay halves in two columns facing each other across the replay control.
# Pairs 0 and 1 (queues 0 to 3) stand in the west column, pairs 2 and 3 in the
# east column against the core edge.
set east_column [expr {$core_left + floor(($core_width - $bank_width) / $macro_grid_x) * $macro_grid_x}]
set west_column [expr {$east_column - $replay_channel - $bank_width}]
foreach {column orientation pairs} [list $west_column MY {0 1} $east_column R0 {2 3}] {
  set level $core_bottom
  foreach pair $pairs {
    set level [lindex [put_macro [dict get $halves ${pair}low]  $column $level $orientation] 1]
    set level [lindex [put_macro [dict get $halves ${pair}high] $column $level $orientation] 1]
  }
}

# Waiter pool between the ways and the replay columns, under the tracker, its
# pins west towards the tracker's list logic
set waiter_left [expr {($ways_right + $west_column) / 2}]
put_macro [dict get $waiters u_trackeru_waiters] $waiter_left [expr {$core_bottom + $way_height - 28.0}] R0

foreach name $placed_macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs, rows and taps
# ----------------------------------------------------------------------------

# Rows stop a halo short of every macro, and a blockage over the same halo
# keeps global placement out of it.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

foreach name $placed_macros {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $macro_halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $macro_halo_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $macro_halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $macro_halo_y]}]
}

# The register files' M4 obstruction stops 0.1 um short of their pin edge. On
# the west-facing ones the router drops vias onto the pins and pads them into
# that gap, which breaks M4 spacing to the obstruction. A V4 blockage over the
# gap makes it reach those pins on M4 from outside instead.
set cut_layer [[[ord::get_db] getTech] findLayer V4]
foreach name $placed_macros {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "fakeram_256x128" || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $cut_layer [$box xMin] [$box yMin] \
    [expr {[$box xMin] + [ord::microns_to_dbu $regfile_pin_gap]}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

check_macros
write_db  $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
