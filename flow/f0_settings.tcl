# ============================================================================
# f0_settings.tcl : F0 layout settings, D0's with fixed reset synchronizers
# ============================================================================

# The floorplan and pin scripts in Python read the plain 'set NAME VALUE'
# lines of this file too. Outline, pins and the M9 mesh are A0's, since D0
# keeps them frozen.

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set site               asap7sc7p5t
set tap_cell           TAPCELL_ASAP7_75t_R
set tie_low_cell       TIELOx1_ASAP7_75t_L
set scan_cell_prefix   SDFH

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL, as the sign-off goals hold it. The starting
# utilization follows from the netlist, and the checks hold it to the 48%
# that sized the outline.
set die_width          345.6
set die_height         177.12
set core_width         336.96
set core_height        168.48
set core_margin        4.32
set utilization        0.48
set macro_grid_x       0.432
set macro_grid_y       2.16
set macro_halo_x       1.08
set macro_halo_y       0.54
set way_channel        12.0
set stream_channel     16.0
set replay_channel     30.24
set tap_distance       25
set regfile_pin_gap    0.1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers         {M5 M7}
set pin_pitch          0.384
# Each layer's own wire width, the only narrow width its width table allows
set pin_widths         {0.024 0.032}
set pin_depth          0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Two straps of each net cross every 12 um channel between the cache SRAMs,
# so no rail runs more than about 4 um to M5 beside the way registers.
set strap_m5_pitch     5.4
set strap_m5_width     0.12
# A register file (33.6 um tall) meets at least three M8 straps of each net,
# since its current climbs to them on thin M5.
set mesh_m8_pitch      10.8
set mesh_m8_width      1.6
# The offset puts a pair of M9 straps over the register-file columns on the
# west and east edges, the last ones outside the mesh at a coarser pitch.
set mesh_m9_pitch      21.6
set mesh_m9_offset     6.48
set mesh_m9_width      1.6
set stack_cut_pitch    0.078
set stack_rows         6
set macro_m5_pitch     1.08
set macro_m5_offset    0.81

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M2-M7
set power_layers       {M8 M9}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set scan_chains        16
set core_chains        15
set place_density      0.60
# The flow's setup at SS read no better than sign-off's at any near-critical
# endpoint, so the margin is the 2 ps allowance alone (the run record
# runs/repair_margins.rst).
set setup_margin       2
set sram_clock_lead    90
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICGx*DC*}
# The removal bound of core_rst_n leaves its path to the synchronizers only
# what the tree's mean arrival spares of one period after the 350 ps budget,
# so the four flops are fixed beside the pin ahead of global placement (the
# run record, Layout of revision F0).
set reset_sync_port    core_rst_n
set reset_sync_cells   {u_core_reset.stage_1$_DFF_PN0_ u_core_reset.stage_2$_DFF_PN0_ u_port_reset.stage_1$_DFF_PN0_ u_port_reset.stage_2$_DFF_PN0_}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_skew         30
set sram_clock_least   40
set sram_lead_rounds   4
set sram_lead_accuracy 5
# Every trial is built, and the earliest tree whose SRAM lead at FF reaches
# sram_clock_least is kept (the run record, Layout of revision F0).
set sram_trial_arrival 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Margins over the flow's hold at global route, by path group, each the
# worst amount by which the flow read hold better than sign-off plus 2 ps of
# allowance. Register paths: +5.6 ps on D0's first layout. DMA request
# inputs: +17.4 ps on an A0 layout, where the reference register of the port
# budgets differed between the flow's session and sign-off's (the run records
# runs/repair_margins.rst and runs/d0_layout.rst). The ATS and PRI inputs read
# within 4 ps on D0 and take the register margin, since their setup is the
# tightest of the block.
set hold_margin        8
set input_hold_margins {dma_inputs 20}
set slew_margin        0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments  {M2-M7 0.25}
set route_iterations   100
set route_setup_floor  -20

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Fillers of every threshold flavor, since each row takes its neighbours'
# implant. Decap cells carry metal that can break spacing to the wires.
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
