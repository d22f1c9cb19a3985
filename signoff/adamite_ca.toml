# ============================================================================
# adamite_ca.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/adamite_ca.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/adamite_ca.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adamite_ca.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros: the kit's views with behavioural models of our own
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement, so the synthesized netlist has no scan path"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Goals of the block's own
# ----------------------------------------------------------------------------
# The block's drops add to the top level's, so the block takes 2% of the 3%
# per rail that the specification allows and leaves 1% to the top's grid.
[[goal]]
figure = "ir_drop_pct"
max    = 2.0
