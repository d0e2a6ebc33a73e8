# ============================================================================
# sneffels_odp.toml : sign-off configuration of revision A0
# ============================================================================

include = "signoff/sneffels_odp.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
