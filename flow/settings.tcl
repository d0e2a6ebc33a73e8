# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

# The floorplan and pin scripts in Python read the plain 'set NAME VALUE'
# lines of this file too.

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set site             asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_R
set tie_low_cell     TIELOx1_ASAP7_75t_L
set scan_cell_prefix SDFH

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization      0.48
set aspect_ratio     2.0
set core_margin      4.32
set macro_grid_x     0.432
set macro_grid_y     2.16
set macro_halo_x     1.08
set macro_halo_y     0.54
set way_channel      12.0
set stream_channel   16.0
set replay_channel   30.24
set tap_distance     25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers       {M5 M7}
set pin_pitch        0.384
set pin_width        0.048
set pin_depth        0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_m5_pitch   10.8
set strap_m5_width   0.12
set mesh_m8_pitch    21.6
set mesh_m8_width    1.6
set mesh_m9_pitch    43.2
set mesh_m9_width    1.6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M2-M7
set power_layers     {M8 M9}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set scan_chains      16
set core_chains      15
set place_density    0.60
set sram_clock_lead  70
set setup_margin     10
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICGx*DC*}
