# ----------------------------------------------------------------------
# kepel_chk.limits.toml   Sign-off limits of the Kepel-CHK top level
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 90000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power estimates, PLL at 4 mA from 0.7 V
[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_256x256  = 4.0
macro_mw.chk_pll           = 2.8

[timing]
max_delay_ns = 0.709

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.7092
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ref_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift, PLL bypassed
[[timing.clock]]
name           = "fab_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# South interfaces, ready signals
[[timing.port]]
name      = "in_ready"
modes     = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name     = "out_ready"
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "dsc_ready"
modes    = ["func"]
input_ns = [0.0, 0.40]

# South interfaces, data and controls
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "dsc_*"
modes     = ["func"]
output_ns = [0.0, 0.45]

# Register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained throughput, 2.25 bytes per core cycle per position
[[goal]]
figure = "bytes_per_kcycle_per_position"
value  = "bench_bytes_per_kcycle / bench_positions"
min    = 2250

# Byte positions per engine
[[goal]]
figure = "bench_positions"
min    = 8
max    = 16

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 249400

# 1.6:1 with the long edge south
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.55
max    = 1.65
