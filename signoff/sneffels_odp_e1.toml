# ============================================================================
# sneffels_odp_e1.toml : sign-off configuration of revision E1
# ============================================================================

include = "signoff/sneffels_odp_e1.limits.toml"
name    = "sneffels_odp_e1"
design  = "eco/e1/design.json"
patience = 3

# E1's patched RTL synthesized at 0.832 ns with the A0 script: the reference
# that the change on E0 is proved against
[files]
synth = "build/e1/synth.v"
def   = "build/e1/6_final.def"
gds   = "build/e1/6_final.gds"

# A change in metal only on E0: every cell in its place, fill included, the
# clock tree, the power grid and every layer that the change does not route
[frozen]
start  = "build/e0/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
except = ["spare_c11_l03_dff", "spare_c12_l07_dff"]
reason = "E1 changes connections only: spares of E0 take the new logic and are wired on M1 to M4 and their vias, and four nets of E0 that gain a load (two register-unit decode nets, a scan enable leaf and a core reset leaf) lose five vias up to M5 and M6 where the router laid them again near the change; the two spare flops that hold CONTROL.replay_hold and carry it to the replay issue become sinks of the clock leaves of the registers beside them (the register unit's gated clock and the ungated core clock), as the reference netlist clocks them"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/d0/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d0/shift.sdc"]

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
from   = ["csr_req"]
to     = ["u_csr.u_request_sync.stage_1"]
reason = "register-port request, two flops into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.acknowledge"]
reason = "acknowledge back to csr_clk, two flops whose second is csr_ack"

[[crossing]]
scheme = "qualified"
from   = ["csr_write", "csr_addr", "csr_wdata"]
reason = "held by the four-phase handshake from before csr_req rises until csr_ack falls, and taken only once the synchronized request is seen"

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
committed = "views/e1/sneffels_odp_e1.lef"
built     = "build/e1/views/sneffels_odp_e1.lef"

[[rebuilt]]
committed = "views/e1/sneffels_odp_e1_*.lib"
built     = "build/e1/views/sneffels_odp_e1_*.lib"

[[rebuilt]]
committed = "views/e1/sneffels_odp_e1_*.sdc"
built     = "build/e1/views/sneffels_odp_e1_*.sdc"
