# ============================================================================
# extract.tcl : parasitics of a routed DEF, in an OpenROAD session
# ============================================================================

# EXTRACT_DEF names the routed DEF and EXTRACT_SPEF the file written.
#
# The hand-off views and the B0 ECO rounds take this extraction, not the
# layout tool's own. On the same B0 DEF and rules file the two gave the net from dma_req_data[26]
# 16.0 fF and 14.5 fF (111.8 and 121.1 pF over all nets, differing net by
# net), and the round timed on the second read a transition under its aim that
# sign-off read at 117 ps. OpenROAD's extraction is the one that sign-off
# reads. The cut layers' resistances are the kit's values for wire estimates
# (setRC.tcl, in kilo-ohms), which its technology LEF leaves out.

source flow/settings.tcl

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set cuts 0
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} { error "no cut layer $via in the technology" }
    $layer setResistance [expr {$kilo_ohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts < 8} { error "read $cuts cut resistances from setRC.tcl, expected V1 to V8" }
puts "cut layers with a resistance: $cuts"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
