# ----------------------------------------------------------------------
# kepel_chk_eco.toml   Sign-off of the top level after the ECO
# ----------------------------------------------------------------------

# The top of release 1.1: the routed 1.0 top with the lost-object count,
# held to the same limits. The patched sources are a copy in the build
# folder (make eco).
include = ["signoff/kepel_chk.limits.toml", "signoff/kepel_chk.power.toml"]
name    = "kepel_chk-eco"
design  = "build/eco_src/design.json"

# The top holds about 150,000 placed cells, so every tool gets three
# times its usual time
patience = 3

[files]
synth = "build/kepel_chk_eco/synth.v"
def   = "build/kepel_chk_eco/final.def"
gds   = "build/kepel_chk_eco/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kepel_chk.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kepel_chk.sdc"]

# ----------------------------------------------------------------------
# Lock flag clock
# ----------------------------------------------------------------------

# LOCK is asynchronous and has no period. The clock on the PLL pin only
# starts the path to the lock synchronizer, which set_max_delay bounds
# without the clock, so its period of one reference cycle is never used.
[[timing.clock]]
name           = "pll_lock"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------
# Port budgets in shift and of the test interface
# ----------------------------------------------------------------------

# South interfaces keep their functional budgets in shift
[[timing.port]]
name      = "in_ready"
modes     = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name     = "out_ready"
modes    = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "dsc_ready"
modes    = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "dsc_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

# Register port
[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chains, 3 ns of the tester's 10 ns cycle; in functional operation
# the inputs are held and the outputs, which nothing samples, get 10 ps.
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.01]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# FIFO register files, with a model of the kit macro's own pins
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco_src/tree/views/fakeregfile_64x64.sv"]

# Emission ring
[[macro]]
name  = "fakeram7_256x256"
model = ["build/eco_src/tree/views/fakeram7_256x256.sv"]

# Engine buffers, inside the hardened engines
[[macro]]
name  = "fakeram_256x128"
model = ["build/eco_src/tree/views/fakeram_256x128.sv"]

# PLL black box, views from its data sheet
[[macro]]
name  = "chk_pll"
lef   = "views/chk_pll.lef"
lib   = { slow = "views/chk_pll_ss.lib", typical = "views/chk_pll_tt.lib", fast = "views/chk_pll_ff.lib" }
model = ["build/eco_src/tree/views/chk_pll_model.sv"]

# Engine partition, hardened and signed off at its own level
[[macro]]
name = "chk_engine"
lef  = "build/chk_engine/abstract/chk_engine.lef"
gds  = "build/chk_engine/final.gds"
lib  = { slow = "build/chk_engine/abstract/chk_engine_SS.lib", typical = "build/chk_engine/abstract/chk_engine_TT.lib", fast = "build/chk_engine/abstract/chk_engine_FF.lib" }

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# Reset ports and the reference-domain terms that hold the core reset
# (divider sequence, reference reset) reach only reset synchronizers.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n", "ref_rst_n", "u_clkrst.core_hold", "u_clkrst.u_ref_rst.rst_n"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain"

# PLL lock flag
[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.u_pll"]
reason = "the PLL's lock flag is asynchronous to REF and is synchronized on ref_clk"

# FIFO pointers in Gray code
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_gray", "u_ingress.read_gray", "u_egress.write_gray", "u_egress.read_gray",
          "u_egress.desc_write_gray", "u_egress.desc_read_gray"]
reason = "Gray pointers of the ingress, egress and descriptor FIFOs change one bit at a time"

# Status counts in Gray code
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.drop_count_gray", "u_egress.abort_count_gray", "u_lost.lost_count_gray"]
reason = "saturating drop, abort and lost counts are sent in Gray code to the register domain, one step a fabric cycle"

# Levels and handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.shadow_req", "u_regs.shadow_ack", "u_regs.shadow_loaded", "u_clkrst.u_core_rst.rst_n"]
reason = "four-phase shadow handshake, shadow loaded flag and core reset status are levels"

# Configuration shadow
[[crossing]]
scheme = "qualified"
from   = ["u_regs.send_strict", "u_regs.send_loose"]
reason = "the mask pair is held while the request crosses and is taken on the synchronized request"

# Descriptor words
[[crossing]]
scheme = "qualified"
from   = ["u_egress.desc_storage"]
reason = "a descriptor word is written before its write pointer crosses and is read only behind the synchronized pointer"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "chk_commit"
text   = ["default: begin"]
reason = "the walker's state is reset to IDLE and only ever loaded with one of its six named states, so no input leads to the two unused codes"

# ----------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------

# Bump feed points, written by the 1.0 top's power grid stage, which the
# ECO keeps
[[rebuilt]]
committed = "signoff/kepel_chk.power.toml"
built     = "build/kepel_chk/power_sources.toml"

# ----------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, and the interface ignores bits 1 and 0"

# ----------------------------------------------------------------------
# Frozen 1.0 layout
# ----------------------------------------------------------------------

# The routed 1.0 top is the start. Ports, pins and their order, the
# outline, the places of its cells and its clock tree stay.
[frozen]
start  = "build/kepel_chk/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops of the lost-object count and of the path reset copies
# join the fabric and reference trees on leaf buffers of their own
# (eco_clkbuf_*), fed from the parent nets of the nearest 1.0 leaves.
# The cells below are gates and buffers of the 1.0 netlist that the new
# netlist no longer uses, which the ECO swept (its stage report
# 10_eco_cells.rpt lists them).
except = ["u_lost.*", "u_regs.u_lost_sync.*", "u_regs.lost_*",
          "u_fab_path_sync.*", "u_egress.desc_write_gray_late*",
          "u_ingress.path_run*", "eco_clkbuf_*", "_111513_", "_129633_",
          "_129634_", "_129792_", "_134903_", "_134904_", "_136915_",
          "_137079_", "_137909_", "_143317_", "_143318_", "_143319_",
          "_143320_", "_143321_", "_143322_", "_143323_", "_143324_",
          "_143325_", "_143392_", "_144096_", "_145761_", "_147565_",
          "_150644_", "_151724_", "_151726_", "_151727_", "_151729_",
          "_151730_", "_152027_", "_152028_", "_152030_", "_152032_",
          "_152035_", "_152036_", "_152668_", "_152670_", "_152671_",
          "_155116_", "_155117_", "_155236_", "_155756_", "_157333_",
          "rebuffer3491", "rebuffer33728", "rebuffer33729", "rebuffer36521",
          "rebuffer37641", "rebuffer50031"]
reason = "new flops and their leaf buffers on the clock trees, and 1.0 cells left without use by the new netlist and swept by the ECO"

# ----------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
