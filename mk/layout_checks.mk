# ----------------------------------------------------------------------
# layout_checks.mk   Flat timing, clock reports and layout targets
# ----------------------------------------------------------------------

.PHONY: flat-timing pll-timing budgets clock-report layout-checks

BUILD   ?= build
TOP_DIR ?= $(BUILD)/kepel_chk
LEVELS  := chk_engine kepel_chk

# Build folder of a level, and the folder of its checks' own reports
level_dir = $(if $(filter kepel_chk,$(1)),$(TOP_DIR),$(BUILD)/$(1))
check_dir = $(if $(filter $(BUILD),$(TOP_CHECKS)),$(BUILD)/$(1),$(TOP_CHECKS)/$(1))

# Routed views of a level, $(1) level, $(2) corner. The kit has one set
# of extraction rules, so both corners read one SPEF by default.
FINAL_SPEF_NAME ?= final.spef
FINAL_DEF     = $(call level_dir,$(1))/final.def
FINAL_NETLIST = $(call level_dir,$(1))/final.v
FINAL_SPEF    = $(call level_dir,$(1))/$(FINAL_SPEF_NAME)

# Newest database of a level, $(1) level, $(2) stages from the latest
newest_db = $(firstword $(foreach stage,$(2),$(wildcard $(call level_dir,$(1))/$(stage).odb)))

# ======================================================================
# Flat timing
# ======================================================================

FLAT_DIR     ?= $(TOP_CHECKS)/flat
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast
PENDING      ?= signoff/pending
FLAT_SDC     ?= constraints/kepel_chk.sdc
ESTIMATE_DIR := $(FLAT_DIR)/estimate

# A routed level gives its netlist and extracted SPEF. Until then its
# newest database gives a netlist and placement-estimated parasitics.
# FLAT_SOURCE = final requires routed views at both levels and fails
# without them; estimated takes estimates at both; auto decides by level.
FLAT_SOURCE ?= auto

chk_engine_ESTIMATE_DB ?= $(call newest_db,chk_engine,final 8_route 6_cts 5_place)
kepel_chk_ESTIMATE_DB  ?= $(call newest_db,kepel_chk,final 8_route 6_cts 5_place)

ifeq ($(filter auto final estimated,$(FLAT_SOURCE)),)
$(error FLAT_SOURCE must be auto, final or estimated, not $(FLAT_SOURCE))
endif

flat_kind    = $(if $(filter auto,$(FLAT_SOURCE)),$(if $(wildcard $(call FINAL_DEF,$(1))),extracted,estimated),$(if $(filter final,$(FLAT_SOURCE)),extracted,estimated))
flat_netlist = $(if $(filter extracted,$(call flat_kind,$(1))),$(call FINAL_NETLIST,$(1)),$(ESTIMATE_DIR)/$(1).v)
flat_spef    = $(if $(filter extracted,$(call flat_kind,$(1))),$(call FINAL_SPEF,$(1),$(2)),$(ESTIMATE_DIR)/$(1).spef)
flat_estimates = $(foreach level,$(LEVELS),$(if $(filter estimated,$(call flat_kind,$(level))),$(ESTIMATE_DIR)/$(level).spef))

# The flow's databases, netlists and SPEF are read, never named as
# prerequisites, so that a check does not start a rebuild of the flow.
# Each check therefore runs again on every call.

# Netlist and SPEF of one level, $(1) level
define estimate_rules
$(ESTIMATE_DIR)/$(1).spef: FORCE
	@test -f "$$($(1)_ESTIMATE_DB)" || { echo "FAIL no database of $(1) to estimate from"; exit 1; }
	@mkdir -p $$(@D)
	@echo "estimated parasitics of $(1) from $$($(1)_ESTIMATE_DB)"
	@rm -f $$@ $(ESTIMATE_DIR)/$(1).v
	@LEVEL=$(1) BUILD_DIR=$(call level_dir,$(1)) SDC_FILE=constraints/$(1).sdc ESTIMATE_DB=$$($(1)_ESTIMATE_DB) ESTIMATE_DIR=$(ESTIMATE_DIR) \
	$$(LAYOUT) scripts/estimate_parasitics.tcl > $(ESTIMATE_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(ESTIMATE_DIR)/$(1).log; rm -f $$@; exit 1; }

endef
$(foreach level,$(LEVELS),$(eval $(call estimate_rules,$(level))))

# One session for each mode and corner, $(1) mode, $(2) corner. A failed
# session leaves no report, but its list of drivers without parasitics
# stays beside the log.
define flat_rules
$(FLAT_DIR)/$(1)_$(2).rpt: $(flat_estimates) FORCE
	@for file in $(call flat_netlist,kepel_chk) $(call flat_spef,kepel_chk,$(2)) \
	    $(call flat_netlist,chk_engine) $(call flat_spef,chk_engine,$(2)) $(FLAT_SDC); do \
	    test -f $$$$file || { echo "FAIL flat timing: missing $$$$file"; exit 1; }; done
	@mkdir -p $$(@D)
	@echo "flat timing, $(1) mode, $(2) corner$(TOP_NOTE)"
	@rm -f $$@ $$(basename $$@).*.rpt
	@LEVEL=kepel_chk BUILD_DIR=$(TOP_DIR) SDC_FILE=$(FLAT_SDC) SIGNOFF_MODE=$(1) \
	FLAT_CORNER=$(2) FLAT_PARASITICS="$(call flat_kind,kepel_chk) $(call flat_kind,chk_engine)" FLAT_REPORT=$$@ \
	FLAT_TOP_NETLIST=$(call flat_netlist,kepel_chk) FLAT_TOP_SPEF=$(call flat_spef,kepel_chk,$(2)) \
	FLAT_ENGINE_NETLIST=$(call flat_netlist,chk_engine) FLAT_ENGINE_SPEF=$(call flat_spef,chk_engine,$(2)) \
	$$(TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	|| { grep -h "^unannotated\|^unexplained" $(FLAT_DIR)/$(1)_$(2).log; tail -1 $(FLAT_DIR)/$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

# Routed DEFs confirm that the nets without parasitics have no wire
flat_defs = $(foreach level,kepel_chk chk_engine,$(if $(filter extracted,$(call flat_kind,$(level))),\
    --def $(if $(filter kepel_chk,$(level)),top,engine)=$(call FINAL_DEF,$(level))))

# Each session judges setup and hold at its own corner. A group with
# negative slack fails unless the pending list holds its key,
# flat_timing.CHECK.MODE.CORNER.GROUP (setup or hold; func or shift; slow
# or fast; all, lst_cmt, seg or pll), with * allowed, such as
# flat_timing.hold.*.fast.all. The keys hold no colon, so the sign-off
# command leaves them alone.

flat-timing: $(FLAT_REPORTS)
	@python3 scripts/flat_summary.py $(FLAT_REPORTS) --pending $(PENDING) $(flat_defs) \
	    --summary $(FLAT_DIR)/summary.rpt $(if $(filter final,$(FLAT_SOURCE)),--require-extracted)

# ======================================================================
# PLL divider and bypass inputs
# ======================================================================

# DIV and BYPASS against the PLL's setup and hold at REF, on the routed
# top with the engine's timing views and in the flat run, at each corner.
# Only func is timed, because in shift test_mode holds BYPASS and the
# divider register does not change.
PLL_DIR     ?= $(FLAT_DIR)/pll
PLL_CORNERS ?= slow fast
PLL_VIEWS   := top flat
ENGINE_VIEW  = $(BUILD)/chk_engine/abstract/chk_engine_$(if $(filter slow,$(1)),SS,FF).lib

# $(1) view, $(2) corner
define pll_rules
$(PLL_DIR)/$(1)_$(2).rpt: FORCE
	@for file in $(call FINAL_NETLIST,kepel_chk) $(call FINAL_SPEF,kepel_chk,$(2)) $(FLAT_SDC) \
	    $(if $(filter flat,$(1)),$(call FINAL_NETLIST,chk_engine) $(call FINAL_SPEF,chk_engine,$(2)),$(call ENGINE_VIEW,$(2))); do \
	    test -f $$$$file || { echo "FAIL PLL timing: missing $$$$file"; exit 1; }; done
	@mkdir -p $$(@D)
	@echo "PLL timing, $(1), $(2) corner$(TOP_NOTE)"
	@rm -f $$@
	@LEVEL=kepel_chk BUILD_DIR=$(TOP_DIR) SDC_FILE=$(FLAT_SDC) SIGNOFF_MODE=func \
	PLL_VIEW=$(1) PLL_CORNER=$(2) PLL_REPORT=$$@ \
	PLL_TOP_NETLIST=$(call FINAL_NETLIST,kepel_chk) PLL_TOP_SPEF=$(call FINAL_SPEF,kepel_chk,$(2)) \
	PLL_ENGINE_NETLIST=$(call FINAL_NETLIST,chk_engine) PLL_ENGINE_SPEF=$(call FINAL_SPEF,chk_engine,$(2)) \
	$$(TIMER) scripts/pll_timing.tcl > $(PLL_DIR)/$(1)_$(2).log 2>&1 \
	|| { tail -5 $(PLL_DIR)/$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach view,$(PLL_VIEWS),$(foreach corner,$(PLL_CORNERS),$(eval $(call pll_rules,$(view),$(corner)))))

PLL_REPORTS := $(foreach view,$(PLL_VIEWS),$(foreach corner,$(PLL_CORNERS),$(PLL_DIR)/$(view)_$(corner).rpt))

# PLL_SETUP_PS and PLL_HOLD_PS replace the data sheet's figures
pll-timing: $(PLL_REPORTS)
	@python3 scripts/pll_timing.py $(PLL_REPORTS) --summary $(PLL_DIR)/summary.rpt \
	    $(if $(PLL_SETUP_PS),--setup-ps $(PLL_SETUP_PS)) $(if $(PLL_HOLD_PS),--hold-ps $(PLL_HOLD_PS))

# ======================================================================
# Engine port budgets
# ======================================================================

# The engine's port budgets, as its constraints set them, against the
# delay outside the engine in the flat run. A group over its budget
# fails unless the pending list holds budgets.MODE.CORNER.GROUP.
ENGINE_SDC ?= constraints/chk_engine.sdc

budgets: $(FLAT_REPORTS)
	@python3 scripts/budgets.py $(FLAT_REPORTS) --constraints $(ENGINE_SDC) --pending $(PENDING) \
	    --summary $(FLAT_DIR)/budgets.rpt $(if $(filter final,$(FLAT_SOURCE)),--require-extracted)

# ======================================================================
# Clock insertion delay and skew
# ======================================================================

# The newest database with a built tree, and extracted SPEF once routed
CLOCK_STAGES           ?= final 8_route 6_cts
chk_engine_CLOCK_DB    ?= $(call newest_db,chk_engine,$(CLOCK_STAGES))
kepel_chk_CLOCK_DB     ?= $(call newest_db,kepel_chk,$(CLOCK_STAGES))
CLOCK_SPEF             ?= $(if $(filter final,$(basename $(notdir $($(1)_CLOCK_DB)))),$(call FINAL_SPEF,$(1),$(2)))

clock_report = $(call check_dir,$(1))/reports/clock_report.rpt

# The engine's clk port is driven by the top's tree, so its insertion
# delay is taken without the constraints' driving cell (SDC_WITHOUT_DRIVERS).

# $(1) level, $(2) the engine's report that the top reads
define clock_rules
.PHONY: clock-report-$(1)
clock-report-$(1): $(call clock_report,$(1))

$(call clock_report,$(1)): $(if $(2),clock-report-chk_engine) FORCE
	@test -n "$$($(1)_CLOCK_DB)" || { echo "FAIL no database with a clock tree for $(1) ($(CLOCK_STAGES))"; exit 1; }
	@mkdir -p $$(@D)
	@echo "clock report of $(1) from $$($(1)_CLOCK_DB)"
	@rm -f $$@
	@LEVEL=$(1) BUILD_DIR=$(call level_dir,$(1)) SDC_FILE=constraints/$(1).sdc SIGNOFF_MODE=func SDC_WITHOUT_DRIVERS=1 \
	CLOCK_DB=$$($(1)_CLOCK_DB) CLOCK_REPORT=$$@ CLOCK_ENGINE_REPORT=$(2) \
	CLOCK_SPEF_SLOW=$(call CLOCK_SPEF,$(1),slow) CLOCK_SPEF_FAST=$(call CLOCK_SPEF,$(1),fast) \
	$$(TIMER) scripts/clock_report.tcl > $(call check_dir,$(1))/clock_report.log 2>&1 \
	|| { tail -5 $(call check_dir,$(1))/clock_report.log; echo "FAIL clock report of $(1)"; exit 1; }
	@cat $$@
endef
$(eval $(call clock_rules,chk_engine,))
$(eval $(call clock_rules,kepel_chk,$(call clock_report,chk_engine)))

clock-report: clock-report-chk_engine clock-report-kepel_chk

# ======================================================================
# Layout targets
# ======================================================================

# The routed DEF, or the placed one until the level is routed (LEVEL_LAYOUT_DEF
# names another)
layout_def = $(or $($(1)_LAYOUT_DEF),$(if $(wildcard $(call FINAL_DEF,$(1))),$(call FINAL_DEF,$(1)),$(call level_dir,$(1))/placed.def))

# A top changed by an ECO keeps the floorplan of the top that it came from
floorplan_def = $(or $(wildcard $(call level_dir,$(1))/1_floorplan.def),$(BUILD)/$(1)/1_floorplan.def)

define layout_rules
.PHONY: layout-checks-$(1)
layout-checks-$(1):
	@echo "layout targets of $(1) on $(call layout_def,$(1))"
	@python3 scripts/check_floorplan.py $(1) $(call layout_def,$(1)) --layout-targets \
	    --floorplan-def $(call floorplan_def,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

layout-checks: layout-checks-chk_engine layout-checks-kepel_chk
