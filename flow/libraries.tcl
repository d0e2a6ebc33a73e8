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
# Timing views
# ----------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. The clock tree and later
# stages set timing_corners to {ss ff} before sourcing this file.
if {![info exists timing_corners]} { set timing_corners ss }
if {[llength $timing_corners] > 1} { define_corners {*}$timing_corners }

foreach corner $timing_corners {
  set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  set process [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach name [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                       AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_$name
    }
  }
  # The macros have one typical view, read into every corner.
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty {*}$scene $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
