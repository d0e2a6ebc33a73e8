# Sneffels-ODP, revision F0: the specification's sign-off limits
#
# E1's function with the mended RTL, laid out once, at D0's figures
# (core_clk 0.832 ns, B0's hold and slew, port budgets outside the block
# unchanged, SRAM powers at 1.2 GHz) on A0's outline and pins.

kind = "block"
kit = "asap7"
cells = 100000                 # planned cells; the size check allows 1.5 times

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signal and clock routing
top_supply_layer = "M9"        # power mesh on M8 and M9

[timing]
max_slew_ns = 0.110            # data nets, as B0

# Clocks
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.832              # 1.202 GHz, whole picoseconds each half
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

# Ports: functional budgets outside the block, as A0's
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

# Macro power for the IR-drop analysis: 3.0, 1.5 and 0.5 mW at 1.0 GHz,
# scaled with the access rate to 1.2 GHz
[power.macro_mw]
fakeram_256x128 = 3.6
fakeregfile_128x64 = 1.8
fakeregfile_64x64 = 0.6

# Throughput from the workload run, one lookup a cycle at 1.2 GHz; hit
# latency over every run
[[goal]]
figure = "bench_lookups_per_ns"
min = 1.2

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

# Outline and pins as A0's, so that the chip floorplan takes D0 unchanged
# (345.6 x 177.12 um)
[[goal]]
figure = "die_area_um2"
min = 61200
max = 61226
