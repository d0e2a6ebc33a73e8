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

# Cells and macros only; the grid covers them otherwise.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution -display_option {Layers/* false} $::env(PICTURE_PNG)
