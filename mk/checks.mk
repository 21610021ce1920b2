# ----------------------------------------------------------------------
# checks.mk   Scan shift and four-state reset simulations
# ----------------------------------------------------------------------

.PHONY: scan-sim scan-sim-chk_engine scan-sim-kepel_chk reset-sim

# ----------------------------------------------------------------------
# Top level under check
# ----------------------------------------------------------------------

# TOP_DIR names the top's build folder, e.g. TOP_DIR=build/kepel_chk_eco
# for the changed top of release 1.1. The changed top is simulated with
# the patched copy of the sources, and the checks of any top but the 1.0
# one write to a folder of their own.
TOP_DIR    ?= $(BUILD)/kepel_chk
TOP_SRC    ?= $(if $(filter $(abspath $(ECO_DIR)),$(abspath $(TOP_DIR))),$(ECO_SRC)/tree,.)
TOP_CHECKS ?= $(if $(filter $(abspath $(BUILD)/kepel_chk),$(abspath $(TOP_DIR))),$(BUILD),$(BUILD)/checks_$(notdir $(abspath $(TOP_DIR))))

# Remark on the lines of a check on a top other than the 1.0 one
TOP_NOTE    = $(if $(filter $(BUILD),$(TOP_CHECKS)),,, top in $(TOP_DIR))

# Source file of the top's copy, $(1) path from the project's root
top_source = $(if $(filter .,$(TOP_SRC)),$(1),$(addprefix $(TOP_SRC)/,$(1)))

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

# Netlist file in each level's build folder. The top runs with the
# engine's netlist of the same name, e.g. SCAN_NETLIST=placed.v.
SCAN_NETLIST     ?= final.v
SCAN_TIMEOUT     ?= 1200
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_DIR          = $(TOP_CHECKS)/scan_sim

SCAN_ENGINE_FILES = $(BUILD)/chk_engine/$(SCAN_NETLIST) $(BUILD)/chk_engine/reports/scan_chains.rpt
SCAN_TOP_FILES    = $(TOP_DIR)/$(SCAN_NETLIST) $(TOP_DIR)/reports/scan_chains.rpt

SCAN_FILES_chk_engine   = $(SCAN_ENGINE_FILES)
SCAN_FILES_kepel_chk    = $(SCAN_ENGINE_FILES) $(SCAN_TOP_FILES)
SCAN_MODELS_chk_engine  = views/fakeram_256x128.sv
SCAN_MODELS_kepel_chk   = $(call top_source,views/chk_pll_model.sv views/fakeram7_256x256.sv \
                          views/fakeram_256x128.sv views/fakeregfile_64x64.sv)
SCAN_NETLISTS_chk_engine = $(BUILD)/chk_engine/$(SCAN_NETLIST)
SCAN_NETLISTS_kepel_chk  = $(BUILD)/chk_engine/$(SCAN_NETLIST) $(TOP_DIR)/$(SCAN_NETLIST)
SCAN_TRACE_chk_engine   = --netlist $(BUILD)/chk_engine/$(SCAN_NETLIST) \
                          --report $(BUILD)/chk_engine/reports/scan_chains.rpt
SCAN_TRACE_kepel_chk    = --netlist $(TOP_DIR)/$(SCAN_NETLIST) \
                          --report $(TOP_DIR)/reports/scan_chains.rpt \
                          --engine-netlist $(BUILD)/chk_engine/$(SCAN_NETLIST) \
                          --engine-report $(BUILD)/chk_engine/reports/scan_chains.rpt
SCAN_DEFINES_kepel_chk  = $(SCAN_SIM_DEFINE)SCAN_TOP
SCAN_BENCH_chk_engine   = tb/scan_shift_tb.sv
SCAN_BENCH_kepel_chk    = $(call top_source,tb/scan_shift_tb.sv)

ifneq ($(LEVEL),)
scan-sim: scan-sim-$(LEVEL)
else
scan-sim: scan-sim-chk_engine scan-sim-kepel_chk
endif

# The trace and the simulation both run, so that a broken chain shows in
# each, and either failing fails the target.
scan-sim-chk_engine scan-sim-kepel_chk: scan-sim-%:
	@test -n "$(SCAN_SIM)" || { echo "FAIL scan-sim-$*: SCAN_SIM is not set in the tool settings"; exit 1; }
	@for file in $(SCAN_FILES_$*) $(SCAN_MODELS_$*) $(SCAN_BENCH_$*); do \
	  test -f $$file || { echo "FAIL scan-sim-$*: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)/$*
	@python3 scripts/sim_cells.py $(SCAN_CELL_MODELS) $(SCAN_DIR)/cells.v > /dev/null \
	  || { echo "FAIL scan-sim-$*: no cell models from $(SCAN_CELL_MODELS)"; exit 1; }
	@rm -f $(SCAN_DIR)/$*/scan_table.svh
	@echo "scan shift of $* on $(SCAN_NETLIST)$(if $(filter kepel_chk,$*),$(TOP_NOTE))"
	@start=$$(date +%s); \
	python3 scripts/scan_chains.py $(SCAN_TRACE_$*) --out $(SCAN_DIR)/$*/scan_table.svh \
	  > $(SCAN_DIR)/$*/trace.log 2>&1; \
	trace=$$?; \
	grep -E '^FAIL|^TRACE|^scan flops' $(SCAN_DIR)/$*/trace.log | head -n 12; \
	timeout $(SCAN_TIMEOUT) $(SCAN_SIM) --top scan_shift_tb $(SCAN_DEFINES_$*) \
	  $(SCAN_SIM_INCDIR)$(SCAN_DIR)/$* $(SCAN_DIR)/cells.v $(SCAN_MODELS_$*) $(SCAN_NETLISTS_$*) \
	  $(SCAN_BENCH_$*) > $(SCAN_DIR)/$*/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^FAIL|^SCAN| FAIL$$' $(SCAN_DIR)/$*/sim.log | head -n 12; \
	if [ $$status = 124 ]; then echo "simulation stopped after $(SCAN_TIMEOUT) s"; fi; \
	if [ $$trace = 0 ] && [ $$status = 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/$*/sim.log; then \
	  echo "PASS scan-sim-$* ($$seconds s)"; \
	else \
	  echo "FAIL scan-sim-$* ($$seconds s, trace exit $$trace, simulation exit $$status), logs in $(SCAN_DIR)/$*"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------

# RTL of the top with the views' models; RESET_ARGS passes plusargs
RESET_TIMEOUT ?= 300
RESET_ARGS    ?=
RESET_DIR      = $(TOP_CHECKS)/reset_sim
RESET_RTL      = $(if $(filter .,$(TOP_SRC)),$(SIM_RTL),$(call top_source,$(SIM_PACKAGES) \
                 $(filter-out $(SIM_PACKAGES) rtl/chk_pll.sv,$(patsubst $(TOP_SRC)/%,%,$(sort $(wildcard $(TOP_SRC)/rtl/*.sv))))))
RESET_VIEWS    = $(if $(filter .,$(TOP_SRC)),$(SIM_VIEWS),$(sort $(wildcard $(TOP_SRC)/views/*.sv)))
RESET_FILES    = $(RESET_RTL) $(RESET_VIEWS) $(call top_source,tb/reset_x_tb.sv)

reset-sim:
	@test -n "$(RESET_SIM)" || { echo "FAIL reset-sim: RESET_SIM is not set in the tool settings"; exit 1; }
	@test -n "$(RESET_RTL)" || { echo "FAIL reset-sim: no RTL file list"; exit 1; }
	@for file in $(RESET_FILES); do \
	  test -f $$file || { echo "FAIL reset-sim: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RESET_FILES) > $(RESET_DIR)/files.f
	@start=$$(date +%s); \
	timeout $(RESET_TIMEOUT) $(RESET_SIM) -f $(RESET_DIR)/files.f --top reset_x_tb $(RESET_ARGS) \
	  > $(RESET_DIR)/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^FAIL|^RESET|^reset' $(RESET_DIR)/sim.log | head -n 12; \
	if [ $$status = 0 ] && grep -q '^RESET PASS' $(RESET_DIR)/sim.log; then \
	  echo "PASS reset-sim ($$seconds s)"; \
	else \
	  echo "FAIL reset-sim ($$seconds s, exit $$status), log in $(RESET_DIR)/sim.log"; \
	  exit 1; \
	fi
