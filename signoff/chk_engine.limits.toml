# ----------------------------------------------------------------------
# chk_engine.limits.toml   Sign-off limits of the engine partition
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 116000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Macro power estimate
[power]
macro_mw.fakeram_256x128 = 2.5

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.7092
uncertainty_ns = [0.008, 0.025]

# Scan shift, PLL bypassed
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Outline at RTL freeze, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 26750

# Rectangle within 1.5:1
[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 0.6667
max    = 1.5
