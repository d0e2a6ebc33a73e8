# ============================================================================
# libraries.tcl : ASAP7 views read by every layout stage
# ============================================================================

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views, slow corner
# ----------------------------------------------------------------------------

foreach vt {LVT SLVT} {
  foreach name [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                     SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
