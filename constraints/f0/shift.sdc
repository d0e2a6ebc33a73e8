# ============================================================================
# shift.sdc : F0 scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester drives both clocks and holds scan_en high while shifting.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside [at_mean_arrival csr_clk]

# Ports on core_clk, scan chains 0 to 14 included
foreach ports [list $dma_inputs $hub_inputs $core_scan_inputs] {
  set_input_delay {*}$core_outside -max 4000 $ports
  set_input_delay {*}$core_outside -min 0    $ports
}
foreach ports [list $dma_outputs $hub_outputs $core_scan_outputs] {
  set_output_delay {*}$core_outside -max 4000 $ports
  set_output_delay {*}$core_outside -min 0    $ports
}

# Ports on csr_clk, the register port and scan chain 15
foreach ports [list $register_inputs $csr_scan_inputs] {
  set_input_delay {*}$csr_outside -max 4000 $ports
  set_input_delay {*}$csr_outside -min 0    $ports
}
foreach ports [list $register_outputs $csr_scan_outputs] {
  set_output_delay {*}$csr_outside -max 4000 $ports
  set_output_delay {*}$csr_outside -min 0    $ports
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0    [get_ports core_rst_n]
set_input_delay {*}$csr_outside  -max 4000 [get_ports csr_rst_n]
set_input_delay {*}$csr_outside  -min 0    [get_ports csr_rst_n]

# The resets are asynchronous and retimed by their synchronizers. The bound
# is the port budget plus one core period.
set_max_delay 4832 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports core_rst_n]

# As core_rst_n, for the register-port synchronizer and the core bridge.
set_max_delay 4832 -ignore_clock_latency -from [get_ports csr_rst_n]
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports csr_rst_n]
