# ============================================================================
# pdn.tcl : rails, straps and the M8 and M9 mesh
# ============================================================================

set flow_dir $::env(FLOW_DIR)
source $::env(FLOW_SETTINGS)
source flow/libraries.tcl
source flow/checks.tcl

read_db $flow_dir/3_pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The block is fed over its M9 straps. M5 straps carry the mesh down to the
# rails and across the macros' M4 supply pins. M6 and M7 stay free for
# signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing 2.0 -pitch $mesh_m8_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing 2.0 -pitch $mesh_m9_pitch -offset $mesh_m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 keeps its V6 cuts 45 nm apart and its M6 landings
# under the 640 nm that M6 may be wide across its direction, which a full
# array under the 1.6 um M8 strap breaks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
# Wider V8 cut pitch, as the GDS rules for the mesh vias need
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 stripes across the whole macro. A register
# file is narrower than the core strap pitch, so each macro gets its own M5
# straps, kept clear of the signal pins on its edge and tied straight to M8.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $macro_m5_pitch \
  -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen

check_supplies

write_db  $flow_dir/4_pdn.odb
write_def $flow_dir/4_pdn.def
