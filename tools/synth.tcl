# ============================================================================
# synth.tcl : synthesis of sneffels_odp at the slow corner
# ============================================================================

# Called as: gatesyn tools/synth.tcl OUT_DIR TRACKER_DEPTH FILE_LIST SDC
lassign $argv out_dir depth file_list sdc_file

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so that it sets the units and gives the flops. SLVT only where
# LVT is too slow; the macros come last.
foreach vt {LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Every flop must have a scan twin with the same output (SDFH has only QN),
# so DFFHQx4 and the negative-edge flops stay out. Scan flops come from the
# swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

set_thread_count 8

# The order table (512 x 7 bits) and the PLRU bits are flop arrays.
set_memory_limit 65536

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so the sign-off RTL comparison can
# pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
foreach line [split [read [open $file_list]] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
read_rtl -top sneffels_odp -parameter TRACKER_DEPTH=$depth {*}$files

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/synth_stages

report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
write_netlist $out_dir/synth.v
