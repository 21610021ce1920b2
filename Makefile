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

.PHONY: all engine top equiv equiv-final FORCE
all: engine top
equiv: equiv-chk_engine equiv-kepel_chk
equiv-final: equiv-final-chk_engine equiv-final-kepel_chk

engine: $(BUILD)/chk_engine/placed.png $(BUILD)/chk_engine/final.gds \
        $(BUILD)/chk_engine/abstract/chk_engine.lef \
        $(BUILD)/chk_engine/abstract/chk_engine_SS.lib \
        $(BUILD)/chk_engine/abstract/chk_engine_TT.lib \
        $(BUILD)/chk_engine/abstract/chk_engine_FF.lib
top: $(BUILD)/kepel_chk/placed.png $(BUILD)/kepel_chk/final.gds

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

# Hook scripts that a stage sources, by name
stage_hooks = $(wildcard $(addprefix $(FLOW_HOOKS)/,$(addsuffix .tcl,$(1))))

# ----------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------

# $(1) level, $(2) sources, $(3) black boxes, $(4) parameters of the top,
# $(5) extra stage inputs (views of lower levels), $(6) layouts of lower levels
define level_rules

$(1)_DIR      := $(BUILD)/$(1)
$(1)_SDC      ?= constraints/$(1).sdc
$(1)_ENV       = LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) \
                 NETLIST=$$($(1)_DIR)/synth.v
$(1)_FLOW     := flow/common.tcl flow/$(1).tcl

.PHONY: synth-$(1) floorplan-$(1) pins-$(1) pdn-$(1) scan-$(1) place-$(1) image-$(1) equiv-$(1)
.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) checks-$(1) equiv-final-$(1)
synth-$(1):     $$($(1)_DIR)/synth.v
floorplan-$(1): $$($(1)_DIR)/1_floorplan.odb
pins-$(1):      $$($(1)_DIR)/2_pins.odb
pdn-$(1):       $$($(1)_DIR)/3_pdn.odb
scan-$(1):      $$($(1)_DIR)/4_scan.odb
place-$(1):     $$($(1)_DIR)/5_place.odb
image-$(1):     $$($(1)_DIR)/placed.png
cts-$(1):       $$($(1)_DIR)/6_cts.odb
route-$(1):     $$($(1)_DIR)/8_route.odb
eco-$(1):       $$($(1)_DIR)/9_eco.odb
final-$(1):     $$($(1)_DIR)/final.def
gds-$(1):       $$($(1)_DIR)/final.gds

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

# Equivalence of the routed netlist with the RTL, scan held off
equiv-final-$(1): $$($(1)_DIR)/final.def
	@echo "equivalence of the routed $(1)"
	@EQUIV_NETLIST=$$($(1)_DIR)/final.v EQUIV_SCAN_OUTPUTS=scan_out \
	$$(EQUIVALENCE) $$($(1)_DIR) $(1) "$$($(1)_CLOCKS)" "$(3)" \
	    "$$(SLOW_CELL_LIBS) $$($(1)_EQUIV_LIBS)" $(2)

# Floorplan, macros and taps
$$($(1)_DIR)/1_floorplan.inputs: $$($(1)_DIR)/synth.v flow/floorplan.tcl flow/macros_$(1).tcl $(5) FORCE
	$$(call write_if_changed,$$($(1)_DIR)/synth.v $$($(1)_SDC) flow/floorplan.tcl flow/macros_$(1).tcl $$($(1)_FLOW) $$(call stage_hooks,floorplan) $(5))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/1_floorplan.inputs
	@echo "floorplan of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/floorplan.tcl > $$(@D)/1_floorplan.log 2>&1 || { tail -20 $$(@D)/1_floorplan.log; exit 1; }
	@cat $$(@D)/reports/1_floorplan.rpt

# Pins, from the floorplan's DEF
$$($(1)_DIR)/pins.tcl: $$($(1)_DIR)/1_floorplan.odb flow/pins.py
	python3 flow/pins.py $(1) $$($(1)_DIR)/1_floorplan.def $$@

$$($(1)_DIR)/2_pins.inputs: $$($(1)_DIR)/1_floorplan.odb $$($(1)_DIR)/pins.tcl flow/pins.tcl FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW) $$(call stage_hooks,pins))

$$($(1)_DIR)/2_pins.odb: $$($(1)_DIR)/2_pins.inputs
	@echo "pins of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/pins.tcl > $$(@D)/2_pins.log 2>&1 || { tail -20 $$(@D)/2_pins.log; exit 1; }

# Power grid
$$($(1)_DIR)/3_pdn.inputs: $$($(1)_DIR)/2_pins.odb flow/pdn.tcl flow/pdn_$(1).tcl FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW) $$(call stage_hooks,pdn))

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.inputs
	@echo "pdn of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/pdn.tcl > $$(@D)/3_pdn.log 2>&1 || { tail -20 $$(@D)/3_pdn.log; exit 1; }

# Scan flops
$$($(1)_DIR)/4_scan.inputs: $$($(1)_DIR)/3_pdn.odb flow/scan_swap.tcl FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW) $$(call stage_hooks,scan))

$$($(1)_DIR)/4_scan.odb: $$($(1)_DIR)/4_scan.inputs
	@echo "scan_swap of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/scan_swap.tcl > $$(@D)/4_scan.log 2>&1 || { tail -20 $$(@D)/4_scan.log; exit 1; }
	@cat $$(@D)/reports/4_scan.rpt

# Placement, chains and repair
$$($(1)_DIR)/5_place.inputs: $$($(1)_DIR)/4_scan.odb $$($(1)_SDC) flow/place.tcl flow/scan_stitch.tcl $(5) FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW) $$(call stage_hooks,place_setup repair_timing place_reports))

$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/5_place.inputs
	@echo "place of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/place.tcl > $$(@D)/5_place.log 2>&1 || { tail -20 $$(@D)/5_place.log; exit 1; }
	@cat $$(@D)/reports/5_place.rpt

# Clock tree, hold and setup repair. This stage and the later ones time
# the design with the lower levels' views, so those are among their inputs.
$$($(1)_DIR)/6_cts.inputs: $$($(1)_DIR)/5_place.odb $$($(1)_SDC) flow/cts.tcl $(5) FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW) $$(call stage_hooks,cts_setup cts_repair))

$$($(1)_DIR)/6_cts.odb: $$($(1)_DIR)/6_cts.inputs
	@echo "cts of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/cts.tcl > $$(@D)/6_cts.log 2>&1 || { tail -20 $$(@D)/6_cts.log; exit 1; }
	@cat $$(@D)/reports/6_cts.rpt

# Global and detailed routing, repair on extracted wires, fill
$$($(1)_DIR)/8_route.inputs: $$($(1)_DIR)/6_cts.odb $$($(1)_SDC) flow/route.tcl $(5) FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW) $$(call stage_hooks,groute_repair routed_repair))

$$($(1)_DIR)/8_route.odb: $$($(1)_DIR)/8_route.inputs
	@echo "route of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/route.tcl > $$(@D)/8_route.log 2>&1 || { tail -20 $$(@D)/8_route.log; exit 1; }
	@cat $$(@D)/reports/8_route.rpt

# Last timing repair on the routed database, where it misses
$$($(1)_DIR)/9_eco.inputs: $$($(1)_DIR)/8_route.odb $$($(1)_SDC) flow/eco.tcl $(5) FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW) $$(call stage_hooks,eco_repair))

$$($(1)_DIR)/9_eco.odb: $$($(1)_DIR)/9_eco.inputs
	@echo "eco of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/eco.tcl > $$(@D)/9_eco.log 2>&1 || { tail -20 $$(@D)/9_eco.log; exit 1; }
	@cat $$(@D)/reports/9_eco.rpt

# Extraction, reports and hand-off netlist, DEF and SPEF
$$($(1)_DIR)/final.inputs: $$($(1)_DIR)/9_eco.odb $$($(1)_SDC) flow/final.tcl $(5) FORCE
	$$(call write_if_changed,$$(filter-out FORCE,$$^) $$($(1)_FLOW))

$$($(1)_DIR)/final.def: $$($(1)_DIR)/final.inputs
	@echo "final of $(1)"
	@$$($(1)_ENV) $$(LAYOUT) flow/final.tcl > $$(@D)/9_final.log 2>&1 || { tail -20 $$(@D)/9_final.log; exit 1; }
	@cat $$(@D)/reports/9_final.rpt

# Integration checks of the routed level in each mode
checks-$(1): $$($(1)_DIR)/reports/10_checks_func.rpt $$($(1)_DIR)/reports/10_checks_shift.rpt

$$($(1)_DIR)/reports/10_checks_%.rpt: $$($(1)_DIR)/final.def flow/checks.tcl $$($(1)_SDC)
	@echo "checks of $(1), mode $$*"
	@SIGNOFF_MODE=$$* $$($(1)_ENV) $$(LAYOUT) flow/checks.tcl > $$($(1)_DIR)/10_checks_$$*.log 2>&1 \
	    || { tail -20 $$($(1)_DIR)/10_checks_$$*.log; exit 1; }
	@cat $$@

# GDS: the routed DEF with the cells' own layouts
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def flow/gds.py $(6)
	@echo "gds of $(1)"
	@$$(KLAYOUT_PYTHON) flow/gds.py --def $$< --lyt $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(foreach lef,$$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS),--lef $$(lef)) \
	    $$(foreach gds,$$(CELL_GDS) $(6),--gds $$(gds)) \
	    --empty fakeram --empty fakeregfile --empty chk_pll \
	    --out $$@ > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }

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

# Physical views for the GDS
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= python3
chk_engine_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
kepel_chk_MACRO_LEFS  := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         views/chk_pll.lef $(BUILD)/chk_engine/abstract/chk_engine.lef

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

$(eval $(call level_rules,kepel_chk,$(TOP_RTL),chk_engine chk_pll,,$(ENGINE_VIEWS),$(BUILD)/chk_engine/final.gds))

# ----------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------

# LEF from the routed level, and one Liberty view per corner, each in a
# session of its own. The engine's views feed the top; the top's are
# hand-off views (make views).
define abstract_rules
.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/final.def flow/abstract.tcl
	@echo "abstract LEF of $(1)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) CORNER=LEF \
	$$(LAYOUT) flow/abstract.tcl > $(BUILD)/$(1)/abstract_lef.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/abstract_lef.log; exit 1; }

$(BUILD)/$(1)/abstract/$(1)_%.lib: $(BUILD)/$(1)/final.def flow/abstract.tcl
	@echo "timing view $$* of $(1)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) CORNER=$$* \
	$$(LAYOUT) flow/abstract.tcl > $(BUILD)/$(1)/abstract_$$*.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/abstract_$$*.log; exit 1; }
endef

$(eval $(call abstract_rules,chk_engine))
$(eval $(call abstract_rules,kepel_chk))

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC
.PHONY: views
views: engine top abstract-kepel_chk

# ----------------------------------------------------------------------
# Tool versions
# ----------------------------------------------------------------------

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

FORCE:
