# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

# Run by the open layout tool with QT_QPA_PLATFORM=offscreen. PICTURE_DEF
# names the DEF and PICTURE_PNG the picture.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The rails and the M8 and M9 mesh are left out, since they cover the cells
# and wires.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
set hidden {}
foreach layer {M1 M2 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$hidden $::env(PICTURE_PNG)
