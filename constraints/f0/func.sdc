# ============================================================================
# func.sdc : F0 functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 832 [get_ports core_clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside [at_mean_arrival csr_clk]

# DMA request and response
set_input_delay  {*}$core_outside -max 350 $dma_inputs
set_input_delay  {*}$core_outside -min 0   $dma_inputs
set_output_delay {*}$core_outside -max 400 $dma_outputs
set_output_delay {*}$core_outside -min 0   $dma_outputs

# ATS and PRI links to the PCIe hub
set_input_delay  {*}$core_outside -max 500 $hub_inputs
set_input_delay  {*}$core_outside -min 0   $hub_inputs
set_output_delay {*}$core_outside -max 550 $hub_outputs
set_output_delay {*}$core_outside -min 0   $hub_outputs

# Register port
set_input_delay  {*}$csr_outside -max 4000 $register_inputs
set_input_delay  {*}$csr_outside -min 0    $register_inputs
set_output_delay {*}$csr_outside -max 4000 $register_outputs
set_output_delay {*}$csr_outside -min 0    $register_outputs

# Scan ports, idle in this mode
set_input_delay  {*}$core_outside -max 350 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$csr_outside  -max 350 $csr_scan_inputs
set_input_delay  {*}$csr_outside  -min 0   $csr_scan_inputs
set_output_delay {*}$csr_outside  -max 400 $csr_scan_outputs
set_output_delay {*}$csr_outside  -min 0   $csr_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 350 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0   [get_ports core_rst_n]
set_input_delay {*}$csr_outside  -max 350 [get_ports csr_rst_n]
set_input_delay {*}$csr_outside  -min 0   [get_ports csr_rst_n]

# core_rst_n asserts the core reset synchronizer asynchronously, and its
# removal is retimed there. The bound is one core period from the clock edge.
set_max_delay 832 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports core_rst_n]

# csr_rst_n enters the register-port reset synchronizer and the bridge into
# core_clk, which both retime it. The bound is one core period.
set_max_delay 832 -ignore_clock_latency -from [get_ports csr_rst_n]
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports csr_rst_n]
