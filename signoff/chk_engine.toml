# ----------------------------------------------------------------------
# chk_engine.toml   Sign-off configuration of the engine partition
# ----------------------------------------------------------------------

include = "signoff/chk_engine.limits.toml"
design  = "designs/chk_engine.json"

[files]
synth = "build/chk_engine/synth.v"
def   = "build/chk_engine/final.def"
gds   = "build/chk_engine/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/chk_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chk_engine.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every port meets a register of the top on the same core clock edge.
# The outside share is given as a percentage of the period, so that it
# holds in both modes.

# Reset from the top's core reset synchronizer
[[timing.port]]
name      = "rst_n"
input_pct = [0, 40]

# Segment bus and commit decisions
[[timing.port]]
name       = "seg_*"
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name      = "cmt_*"
input_pct = [0, 60]

# List entries to the commit unit
[[timing.port]]
name       = "lst_*"
output_pct = [0, 60]

# Scan chains
[[timing.port]]
name      = "scan_in*"
input_pct = [0, 60]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 60]

# Drivers and loads of the top's cells
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Buffer SRAM, with a model of the kit macro's own pins
[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

# Macros of the top, which the engine's bench simulates around it
[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["views/fakeram7_256x256.sv"]

[[macro]]
name  = "chk_pll"
lef   = "views/chk_pll.lef"
lib   = { slow = "views/chk_pll_ss.lib", typical = "views/chk_pll_tt.lib", fast = "views/chk_pll_ff.lib" }
model = ["views/chk_pll_model.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
