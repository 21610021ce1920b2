# ----------------------------------------------------------------------
# tools.mk   Tool commands of the flow
# ----------------------------------------------------------------------

# Threads and processors
# Every run uses eight threads pinned to processors 0 to 7.
THREADS        := 8
PROCESSORS     := 0-7
PINNED         := taskset -c $(PROCESSORS)

# Synthesis
SYNTH_SCRIPT   := tools/synth.tcl
SYNTHESIZE      = $(PINNED) gatesyn $(SYNTH_SCRIPT)

# Layout
# Stage scripts in flow/ are plain OpenROAD Tcl; hooks carry the
# commands that only the layout tool has.
LAYOUT          = $(PINNED) laypnr -exit
LAYOUT_VERSION := laypnr -version
FLOW_HOOKS     := tools/hooks

# Flat timing across both levels, in a session a corner
TIMER           = $(PINNED) laypnr -exit

# Equivalence of the synthesized netlist with the RTL
EQUIVALENCE     = tools/equiv.sh

# Pictures
IMAGE           = QT_QPA_PLATFORM=offscreen $(PINNED) openroad -exit -no_init

# Versions for tools/README.rst
TOOL_VERSIONS   = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; openroad -version

export FLOW_HOOKS
export FLOW_THREADS := $(THREADS)

# Four-state simulation
SIM_FOUR_STATE  = $(PINNED) poppy sim --threads 4

# Scan shift simulation of a netlist, four-state from X
# The kit's timing checks and path delays are left out.
SCAN_SIM        = $(PINNED) poppy sim --threads 3 -nospecify
SCAN_SIM_DEFINE = +define+
SCAN_SIM_INCDIR = +incdir+

# Four-state reset simulation, no random start state
RESET_SIM       = $(PINNED) poppy sim --threads 1
