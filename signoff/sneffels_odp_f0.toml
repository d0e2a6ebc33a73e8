# ============================================================================
# sneffels_odp_f0.toml : sign-off configuration of revision F0
# ============================================================================

include = "signoff/sneffels_odp_f0.limits.toml"
name    = "sneffels_odp_f0"
design  = "f0/design.json"
patience = 3

# The mended RTL (C0, E1 and F0 patches) synthesized at 0.832 ns with the A0
# script (the spares are added by the layout flow, with no output connected)
[files]
synth = "build/f0/synth.v"
def   = "build/f0/6_final.def"
gds   = "build/f0/6_final.gds"

# What the chip floorplan takes from A0 unchanged
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "F0 is E0's layout flow, spare groups included, on the mended RTL and A0's outline, so that the chip floorplan and its grid take it unchanged: ports, pins, pin order, outline and the M9 straps stay, while placement, clock tree, scan and routing are planned again"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/f0/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/f0/shift.sdc"]

# Macros, with own models that have the pins of their LEFs
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# Structure
[[allow]]
what   = "unread_input"
names  = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "write-data bits that no register stores; CONTROL and THRESHOLD hold bits 2 to 0, COUNTER_CLEAR acts on any write, and the interface defines the other bits as ignored"

# Crossings between csr_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.request_flag"]
to     = ["u_csr.u_request_sync.stage_1"]
reason = "register-port request flag, a csr_clk register that follows csr_req, two flops into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.acknowledge"]
reason = "acknowledge back to csr_clk, two flops whose second is csr_ack"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.request_write", "u_csr.request_addr", "u_csr.request_wdata"]
reason = "csr_clk registers loaded from the pins at the edge at which the request flag rises, inside the port budgets, and held until the flag falls after csr_ack; the core takes them at the edge after its synchronizer's second stage first sees the flag, two core_clk edges after the first stage can, and the constraints bound the path to one core period"

[[crossing]]
scheme = "other"
from   = ["u_csr.read_data"]
to     = ["csr_rdata"]
reason = "read data is written before the acknowledge rises and held until the synchronized request falls, so it is stable while csr_ack is high; the receiver takes it on csr_ack, and the registers run of the testbench checks that it holds"

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage_1", "u_core_reset.stage_2", "u_port_reset.stage_1", "u_port_reset.stage_2"]
modes  = ["func"]
reason = "core reset synchronizers: asynchronous assertion, removal retimed to core_clk"

[[crossing]]
scheme = "reset"
from   = ["csr_rst_n"]
to     = ["u_csr.u_csr_reset_sync.stage_1", "u_csr.u_csr_reset_sync.stage_2", "u_csr.u_port_reset_bridge.stage_1"]
modes  = ["func"]
reason = "register-port reset: a synchronizer in csr_clk and a bridge without asynchronous clear into core_clk"

# Activity for power: the workload run's measured window
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Outline frozen with the RTL
[[goal]]
figure = "die_width_um"
min    = 345.59
max    = 345.61

[[goal]]
figure = "die_height_um"
min    = 177.11
max    = 177.13

[[goal]]
figure = "core_width_um"
min    = 336.95
max    = 336.97

[[goal]]
figure = "core_height_um"
min    = 168.47
max    = 168.49

# Hand-off views: the committed text views equal those that make views builds
[[rebuilt]]
committed = "views/f0/sneffels_odp_f0.lef"
built     = "build/f0/views/sneffels_odp_f0.lef"

[[rebuilt]]
committed = "views/f0/sneffels_odp_f0_*.lib"
built     = "build/f0/views/sneffels_odp_f0_*.lib"

[[rebuilt]]
committed = "views/f0/sneffels_odp_f0_*.sdc"
built     = "build/f0/views/sneffels_odp_f0_*.sdc"
