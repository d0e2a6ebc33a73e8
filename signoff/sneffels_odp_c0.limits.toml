# Sneffels-ODP, revision C0: the specification's sign-off limits
#
# The B0 limits: the A0 limits with the B0 hold uncertainty (10 ps) and
# data-net slew limit (110 ps), for the functional ECO on the B0 layout.

kind = "block"
kit = "asap7"
cells = 100000                 # planned cells; the size check allows 1.5 times

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signal and clock routing
top_supply_layer = "M9"        # power mesh on M8 and M9

[timing]
max_slew_ns = 0.110            # data nets, B0 and C0

# Clocks
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk", "csr_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Ports: drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Ports: functional budgets
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ats_*", "pri_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]

# Ports: scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macro power for the IR-drop analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 0.5

# Throughput from the workload run; hit latency over every run
[[goal]]
figure = "bench_lookups_per_ns"
min = 1.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

# Outline frozen with the RTL: a 2:1 die at 48% starting utilization of the
# depth-24 netlist (345.6 x 177.12 um)
[[goal]]
figure = "die_area_um2"
min = 61200
max = 61226
