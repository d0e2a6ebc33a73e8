# ============================================================================
# common.sdc : F0 port loads, derates and crossings of both modes
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty. The mode
# file creates the clocks and sets scan_en before sourcing this file.

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The block's hand-off timing views leave the drivers to the parent level,
# which sets its own (the flow sets timing_view for them).
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_max_transition 110 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set dma_inputs       [get_ports {dma_req_valid dma_req_data[*]}]
set dma_outputs      [get_ports {dma_req_ready dma_rsp_valid dma_rsp_data[*]}]
set hub_inputs       [get_ports {ats_req_ready ats_cpl_valid ats_cpl_tag[*] ats_cpl_pasid[*] ats_cpl_page[*] ats_cpl_ppn[*] ats_cpl_perm[*] ats_cpl_status[*] ats_inv_valid ats_inv_pasid[*] ats_inv_page[*] ats_inv_all_pages pri_req_ready pri_rsp_valid pri_rsp_index[*] pri_rsp_status[*]}]
set hub_outputs      [get_ports {ats_req_valid ats_req_tag[*] ats_req_pasid[*] ats_req_page[*] ats_req_write ats_cpl_ready ats_inv_ready ats_inv_done pri_req_valid pri_req_index[*] pri_req_pasid[*] pri_req_page[*] pri_req_write pri_rsp_ready}]
set register_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]

# Chains 0 to 14 shift on core_clk and chain 15 on csr_clk.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set csr_scan_inputs   [get_ports {scan_in[15]}]
set csr_scan_outputs  [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and csr_clk
# ----------------------------------------------------------------------------

# Register to register, each way: the request flag and the acknowledge pass
# two-flop synchronizers, and the access fields leave csr_clk registers that
# hold while the flag is high. One core period bounds the first stage, the
# skew between the bits and the fields, which the core takes two core_clk
# edges after its first stage can see the flag.
set_max_delay 832 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks core_clk]
# The synchronizer, not a hold check, makes the request crossing safe.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]

# The acknowledge crosses back through a two-flop synchronizer.
set_max_delay 832 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csr_clk]
# The synchronizer, not a hold check, makes the acknowledge crossing safe.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]

# Read data stays in the core register while csr_ack is high, so the port
# needs only one core period inside plus its budget outside.
set_max_delay 4832 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {csr_rdata[*]}]
