# ============================================================================
# e0_spares.tcl : revision E0's spare plan, read by flow/spares.tcl
# ============================================================================

# Group contents, in the order they stand in a group, on two rows. Cell
# choice (the run record runs/e0_layout.rst):
# - inverters and buffers: the two inverter sizes and the two buffer sizes
#   that timing repair inserts most in the released layouts (INVx2, INVx1;
#   BUFx2, BUFx4);
# - gates: the two-input and complex gates the netlist uses, at the sizes it
#   uses most;
# - the flop: the flow's scan master at the size of nearly every register;
# - every cell in the design's Vt flavor (L, 98.6% of the logic), no SLVT.
# Each entry is NAME MASTER ROW, ROW 0 the lower of the group's two rows.
set spare_cells {
  dff   SDFHx1_ASAP7_75t_L  0
  xor   XOR2x2_ASAP7_75t_L  0
  ao22  AO22x1_ASAP7_75t_L  0
  aoi21 AOI21x1_ASAP7_75t_L 0
  oai21 OAI21x1_ASAP7_75t_L 0
  tiehi TIEHIx1_ASAP7_75t_L 0
  tielo TIELOx1_ASAP7_75t_L 0
  inv0  INVx2_ASAP7_75t_L   1
  inv1  INVx1_ASAP7_75t_L   1
  buf0  BUFx2_ASAP7_75t_L   1
  buf1  BUFx4_ASAP7_75t_L   1
  nand0 NAND2x1_ASAP7_75t_L 1
  nand1 NAND2x1_ASAP7_75t_L 1
  nor0  NOR2x1_ASAP7_75t_L  1
  nor1  NOR2x1_ASAP7_75t_L  1
  and   AND2x2_ASAP7_75t_L  1
  or    OR2x2_ASAP7_75t_L   1
}

# Which tie holds each input: the high tie holds the inputs of the NAND2,
# AND2 and AO22 gates, so that each group offers both constants to a change;
# every other input, and every input of the flop (its clock among them),
# the low tie.
set spare_high_inputs  {nand0 nand1 and ao22}
set spare_tie_high     tiehi
set spare_tie_low      tielo
set spare_flop         dff

# Grid over the core: groups at most 20 um apart in x and y. A point that
# falls on a macro, its halo or a tap moves to the nearest free place within
# spare_reach; a point with none is left out. The channels between macros
# that the grid misses then take fill groups until every row lies within
# spare_cover of a group (sampled every spare_sample um on every fourth row).
set spare_prefix       spare_
set spare_pitch_x      19.8
set spare_pitch_y      18.9
set spare_reach        3.0
set spare_cover        15.0
set spare_sample       1.0
set spare_fill_step    12.0
set spare_fill_reach   6.0
