# ============================================================================
# gates.tcl : E1's gate list on E0's nets and spares
# ============================================================================

# Read by eco/e1_apply.tcl. E0's nets are found from register names and pin
# names only: a net is named by a register, one of its pins and the pins
# taken at each driver on the way back from there, buffers passed. Spares are
# named by their group and member. New nets take the names given here.

# ----------------------------------------------------------------------------
# Nets of E0
# ----------------------------------------------------------------------------

#        name              register                  pin  driver pins
e0_net   control_write     u_csr.prefetch_enable     D    {A2}
e0_net   control_address   u_csr.prefetch_enable     D    {A2 A}
e0_net   write_data_2      u_csr.threshold\[2\]      D    {B3}
e0_net   core_reset_n      u_csr.threshold\[2\]      D    {A1}
e0_net   read_value_2      u_csr.read_data\[2\]      D    {A1}
e0_net   fifo_room         u_replay.read_valid       D    {B C}
e0_net   register_clock    u_csr.threshold\[2\]      CLK  {}
e0_net   replay_clock      u_replay.event_protocol_error CLK {}

# Pins of E0 cells that move to a new net: the register, its pin, the driver
# pins on the way back, and the pin of the last driver
#        name              register                  pin  driver pins  pin
e0_pin   read_data_2_in    u_csr.read_data\[2\]      D    {}           A1
e0_pin   start_read_room   u_replay.read_valid       D    {B}          C

# ----------------------------------------------------------------------------
# CONTROL.replay_hold beside the register unit's configuration registers
# ----------------------------------------------------------------------------

# Next state: 0 in core reset, else the written bit on a CONTROL write, else
# the bit held. The scan flop gives only QN, so an inverter gives the bit.
#        group              member  pin net
connect  spare_c11_l03      dff     D   replay_hold_next
connect  spare_c11_l03      dff     CLK register_clock
connect  spare_c11_l03      dff     QN  replay_hold_n
connect  spare_c11_l03      inv0    A   replay_hold_n
connect  spare_c11_l03      inv0    Y   replay_hold
connect  spare_c11_l03      inv1    A   control_write
connect  spare_c11_l03      inv1    Y   control_write_n
connect  spare_c11_l03      ao22    A1  control_write
connect  spare_c11_l03      ao22    A2  write_data_2
connect  spare_c11_l03      ao22    B1  control_write_n
connect  spare_c11_l03      ao22    B2  replay_hold
connect  spare_c11_l03      ao22    Y   replay_hold_written
connect  spare_c11_l03      and     A   replay_hold_written
connect  spare_c11_l03      and     B   core_reset_n
connect  spare_c11_l03      and     Y   replay_hold_next

# Read data bit 2 takes the bit on a CONTROL read: the old bit or-ed with
# the address decode and the bit, as an AOI21 and a NAND2 with one input
# left on its high tie.
connect  spare_c11_l03      aoi21   A1  control_address
connect  spare_c11_l03      aoi21   A2  replay_hold
connect  spare_c11_l03      aoi21   B   read_value_2
connect  spare_c11_l03      aoi21   Y   read_value_2_n
connect  spare_c11_l03      nand0   A   read_value_2_n
connect  spare_c11_l03      nand0   Y   read_value_2_held
move_pin read_data_2_in     read_value_2_held

# ----------------------------------------------------------------------------
# The hold beside the replay issue
# ----------------------------------------------------------------------------

# One register on the ungated clock carries the bit, and its QN gates the
# FIFO room term of the read start.
connect  spare_c12_l07      dff     D   replay_hold
connect  spare_c12_l07      dff     CLK replay_clock
connect  spare_c12_l07      dff     QN  hold_issue_n
connect  spare_c12_l07      and     A   fifo_room
connect  spare_c12_l07      and     B   hold_issue_n
connect  spare_c12_l07      and     Y   fifo_room_held
move_pin start_read_room    fifo_room_held

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each flop joins the core_clk chain behind a register of its own clock
# leaf, which then feeds it; its QN feeds the register's old successor.
#        group              member  register
scan     spare_c11_l03      dff     u_csr.threshold\[2\]
scan     spare_c12_l07      dff     u_replay.event_protocol_error
