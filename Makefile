# ----------------------------------------------------------------------
# Makefile   Kepel-CHK build from RTL to placed layout
# ----------------------------------------------------------------------

include tools/tools.mk
-include $(wildcard mk/*.mk)

SHELL        := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build

export PLATFORM_DIR

# Helper that the constraints source for port budgets
SDC_HELPERS  := /opt/signoff

.PHONY: all engine top equiv FORCE
all: engine top
equiv: equiv-chk_engine equiv-kepel_chk

engine: $(BUILD)/chk_engine/placed.png $(BUILD)/chk_engine/abstract/chk_engine.lef \
        $(BUILD)/chk_engine/abstract/chk_engine_SS.lib \
        $(BUILD)/chk_engine/abstract/chk_engine_TT.lib \
        $(BUILD)/chk_engine/abstract/chk_engine_FF.lib
top: $(BUILD)/kepel_chk/placed.png

# ----------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------

# A stage reruns only when the hash of its inputs changes. The .inputs
# file is rewritten only when its content differs, so its date moves
# with the content alone.
define write_if_changed
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# ----------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------

# $(1) level, $(2) sources, $(3) black boxes, $(4) parameters of the top,
# $(5) extra stage inputs (views of lower levels)
define level_rules

$(1)_DIR      := $(BUILD)/$(1)
$(1)_SDC      ?= constraints/$(1).sdc
$(1)_ENV       = LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) \
                 NETLIST=$$($(1)_DIR)/synth.v
$(1)_FLOW     := flow/common.tcl flow/$(1).tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: synth-$(1) floorplan-$(1) pins-$(1) pdn-$(1) scan-$(1) place-$(1) image-$(1) equiv-$(1)
synth-$(1):     $$($(1)_DIR)/synth.v
floorplan-$(1): $$($(1)_DIR)/1_floorplan.odb
pins-$(1):      $$($(1)_DIR)/2_pins.odb
pdn-$(1):       $$($(1)_DIR)/3_pdn.odb
scan-$(1):      $$($(1)_DIR)/4_scan.odb
place-$(1):     $$($(1)_DIR)/5_place.odb
image-$(1):     $$($(1)_DIR)/placed.png

# Synthesis
$$($(1)_DIR)/synth.inputs: $(2) $$($(1)_SDC) $(SYNTH_SCRIPT) FORCE
	$$(call write_if_changed,$(2) $$($(1)_SDC) $(SYNTH_SCRIPT) $$($(1)_SLOW_MACRO_LIBS),$(1) $(3) $(4) $$(SYNTH_DONT_USE))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.inputs
	@mkdir -p $$(@D)/reports
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(2)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
	SYNTH_BLACKBOXES="$(3)" SYNTH_PARAMETERS="$(4)" \
	SYNTH_CELL_LIBS="$$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$$($(1)_SLOW_MACRO_LIBS)" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	$$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h -A3 "^Cells\|cells" $$(@D)/reports/synth_results.rpt | head -8

# Equivalence of the synthesized netlist with the RTL
equiv-$(1): $$($(1)_DIR)/synth.v
	@echo "equivalence of $(1)"
	@$$(EQUIVALENCE) $$($(1)_DIR) $(1) "$$($(1)_CLOCKS)" "$(3)" \
	    "$$(SLOW_CELL_LIBS) $$($(1)_EQUIV_LIBS)" $(2)

# Floorplan, macros and taps
$$($(1)_DIR)/1_floorplan.inputs: $$($(1)_DIR)/synth.v flow/floorplan.tcl flow/macros_$(1).tcl $(5) FORCE
	$$(call write_if_changed,$$($(1)_DIR)/synth.v $$($(1)_SDC) flow/floorplan.tcl flow/macros_$(1).tcl $$($(1)_FLOW) $(5))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/1_floorplan.inputs
	@echo "floorplan of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/floorplan.tcl > $$(@D)/1_floorplan.log 2>&1 || { tail -20 $$(@D)/1_floorplan.log; exit 1; }
	@cat $$(@D)/reports/1_floorplan.rpt

# Pins, from the floorplan's DEF
$$($(1)_DIR)/pins.tcl: $$($(1)_DIR)/1_floorplan.odb flow/pins.py
	python3 flow/pins.py $(1) $$($(1)_DIR)/1_floorplan.def $$@

$$($(1)_DIR)/2_pins.inputs: $$($(1)_DIR)/1_floorplan.odb $$($(1)_DIR)/pins.tcl flow/pins.tcl FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW))

$$($(1)_DIR)/2_pins.odb: $$($(1)_DIR)/2_pins.inputs
	@echo "pins of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/pins.tcl > $$(@D)/2_pins.log 2>&1 || { tail -20 $$(@D)/2_pins.log; exit 1; }

# Power grid
$$($(1)_DIR)/3_pdn.inputs: $$($(1)_DIR)/2_pins.odb flow/pdn.tcl flow/pdn_$(1).tcl FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW))

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.inputs
	@echo "pdn of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/pdn.tcl > $$(@D)/3_pdn.log 2>&1 || { tail -20 $$(@D)/3_pdn.log; exit 1; }

# Scan flops
$$($(1)_DIR)/4_scan.inputs: $$($(1)_DIR)/3_pdn.odb flow/scan_swap.tcl FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW))

$$($(1)_DIR)/4_scan.odb: $$($(1)_DIR)/4_scan.inputs
	@echo "scan_swap of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/scan_swap.tcl > $$(@D)/4_scan.log 2>&1 || { tail -20 $$(@D)/4_scan.log; exit 1; }
	@cat $$(@D)/reports/4_scan.rpt

# Placement, chains and repair
$$($(1)_DIR)/5_place.inputs: $$($(1)_DIR)/4_scan.odb $$($(1)_SDC) flow/place.tcl flow/scan_stitch.tcl FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW))

$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/5_place.inputs
	@echo "place of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/place.tcl > $$(@D)/5_place.log 2>&1 || { tail -20 $$(@D)/5_place.log; exit 1; }
	@cat $$(@D)/reports/5_place.rpt

# Picture, from the DEF that the placement stage writes beside its database
$$($(1)_DIR)/placed.png: $$($(1)_DIR)/5_place.odb flow/image.tcl
	@echo "picture of $(1)"
	@$$($(1)_ENV) $$(IMAGE) flow/image.tcl > $$(@D)/image.log 2>&1 || { tail -20 $$(@D)/image.log; exit 1; }

clean-$(1):
	rm -rf $$($(1)_DIR)

endef

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS  := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                   $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# Flops without a scan twin, and the platform's cells that crowd routing
SYNTH_DONT_USE  := DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

chk_engine_SLOW_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
kepel_chk_EQUIV_LIBS       := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_256x256.lib
chk_engine_EQUIV_LIBS      := $(chk_engine_SLOW_MACRO_LIBS)

# Clock ports for the equivalence check; the core clock of the top comes
# from the PLL's box and needs no entry
chk_engine_CLOCKS          := clk
kepel_chk_CLOCKS           := ref_clk fab_clk

kepel_chk_SLOW_MACRO_LIBS  := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_256x256.lib \
                              $(wildcard views/chk_pll_ss*.lib)

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

ENGINE_RTL ?= $(shell python3 flow/design_files.py chk_engine)
TOP_RTL    ?= $(shell python3 flow/design_files.py kepel_chk)

$(eval $(call level_rules,chk_engine,$(ENGINE_RTL),,,))

ENGINE_VIEWS := $(BUILD)/chk_engine/abstract/chk_engine.lef \
                $(BUILD)/chk_engine/abstract/chk_engine_SS.lib \
                $(BUILD)/chk_engine/abstract/chk_engine_TT.lib \
                $(BUILD)/chk_engine/abstract/chk_engine_FF.lib

$(eval $(call level_rules,kepel_chk,$(TOP_RTL),chk_engine chk_pll,,$(ENGINE_VIEWS)))

# ----------------------------------------------------------------------
# Engine abstract
# ----------------------------------------------------------------------

# LEF from the placed engine, and one Liberty view per corner, each in
# a session of its own.
.PHONY: abstract-chk_engine
abstract-chk_engine: $(ENGINE_VIEWS)

$(BUILD)/chk_engine/abstract/chk_engine.lef: $(BUILD)/chk_engine/5_place.odb flow/abstract.tcl
	@echo "abstract LEF of chk_engine"
	@LEVEL=chk_engine BUILD_DIR=$(BUILD)/chk_engine SDC_FILE=$(chk_engine_SDC) CORNER=LEF \
	$(LAYOUT) flow/abstract.tcl > $(BUILD)/chk_engine/abstract_lef.log 2>&1 \
	|| { tail -20 $(BUILD)/chk_engine/abstract_lef.log; exit 1; }

$(BUILD)/chk_engine/abstract/chk_engine_%.lib: $(BUILD)/chk_engine/5_place.odb flow/abstract.tcl
	@echo "timing view $* of chk_engine"
	@LEVEL=chk_engine BUILD_DIR=$(BUILD)/chk_engine SDC_FILE=$(chk_engine_SDC) CORNER=$* \
	$(LAYOUT) flow/abstract.tcl > $(BUILD)/chk_engine/abstract_$*.log 2>&1 \
	|| { tail -20 $(BUILD)/chk_engine/abstract_$*.log; exit 1; }

# ----------------------------------------------------------------------
# Tool versions
# ----------------------------------------------------------------------

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

FORCE:
