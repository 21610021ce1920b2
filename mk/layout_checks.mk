# ----------------------------------------------------------------------
# layout_checks.mk   Flat timing, clock reports and layout targets
# ----------------------------------------------------------------------

.PHONY: flat-timing clock-report layout-checks

BUILD  ?= build
LEVELS := chk_engine kepel_chk

# Routed views of a level, $(1) level, $(2) corner. The kit has one set
# of extraction rules, so both corners read one SPEF by default.
FINAL_SPEF_NAME ?= final.spef
FINAL_DEF     = $(BUILD)/$(1)/final.def
FINAL_NETLIST = $(BUILD)/$(1)/final.v
FINAL_SPEF    = $(BUILD)/$(1)/$(FINAL_SPEF_NAME)

# Newest database of a level, $(1) level, $(2) stages from the latest
newest_db = $(firstword $(foreach stage,$(2),$(wildcard $(BUILD)/$(1)/$(stage).odb)))

# ======================================================================
# Flat timing
# ======================================================================

FLAT_DIR     ?= $(BUILD)/flat
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast
PENDING      ?= signoff/pending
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
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc ESTIMATE_DB=$$($(1)_ESTIMATE_DB) ESTIMATE_DIR=$(ESTIMATE_DIR) \
	$$(LAYOUT) scripts/estimate_parasitics.tcl > $(ESTIMATE_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(ESTIMATE_DIR)/$(1).log; rm -f $$@; exit 1; }

endef
$(foreach level,$(LEVELS),$(eval $(call estimate_rules,$(level))))

# One session for each mode and corner, $(1) mode, $(2) corner
define flat_rules
$(FLAT_DIR)/$(1)_$(2).rpt: $(flat_estimates) FORCE
	@for file in $(call flat_netlist,kepel_chk) $(call flat_spef,kepel_chk,$(2)) \
	    $(call flat_netlist,chk_engine) $(call flat_spef,chk_engine,$(2)); do \
	    test -f $$$$file || { echo "FAIL flat timing: missing $$$$file"; exit 1; }; done
	@mkdir -p $$(@D)
	@echo "flat timing, $(1) mode, $(2) corner"
	@rm -f $$@
	@LEVEL=kepel_chk BUILD_DIR=$(BUILD)/kepel_chk SDC_FILE=constraints/kepel_chk.sdc SIGNOFF_MODE=$(1) \
	FLAT_CORNER=$(2) FLAT_PARASITICS="$(call flat_kind,kepel_chk) $(call flat_kind,chk_engine)" FLAT_REPORT=$$@ \
	FLAT_TOP_NETLIST=$(call flat_netlist,kepel_chk) FLAT_TOP_SPEF=$(call flat_spef,kepel_chk,$(2)) \
	FLAT_ENGINE_NETLIST=$(call flat_netlist,chk_engine) FLAT_ENGINE_SPEF=$(call flat_spef,chk_engine,$(2)) \
	$$(TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(FLAT_DIR)/$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

# A group with negative slack fails unless the pending list holds its key,
# flat_timing.CHECK.MODE.GROUP (setup or hold; func or shift; all,
# lst_cmt, seg or pll), with * allowed, such as flat_timing.setup.func.all.
# The keys hold no colon, so the sign-off command leaves them alone.

flat-timing: $(FLAT_REPORTS)
	@python3 scripts/flat_summary.py $(FLAT_REPORTS) --pending $(PENDING) \
	    --summary $(FLAT_DIR)/summary.rpt $(if $(filter final,$(FLAT_SOURCE)),--require-extracted)

# ======================================================================
# Clock insertion delay and skew
# ======================================================================

# The newest database with a built tree, and extracted SPEF once routed
CLOCK_STAGES           ?= final 8_route 6_cts
chk_engine_CLOCK_DB    ?= $(call newest_db,chk_engine,$(CLOCK_STAGES))
kepel_chk_CLOCK_DB     ?= $(call newest_db,kepel_chk,$(CLOCK_STAGES))
CLOCK_SPEF             ?= $(if $(filter final,$(basename $(notdir $($(1)_CLOCK_DB)))),$(call FINAL_SPEF,$(1),$(2)))

clock_report = $(BUILD)/$(1)/reports/clock_report.rpt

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
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc SIGNOFF_MODE=func SDC_WITHOUT_DRIVERS=1 \
	CLOCK_DB=$$($(1)_CLOCK_DB) CLOCK_REPORT=$$@ CLOCK_ENGINE_REPORT=$(2) \
	CLOCK_SPEF_SLOW=$(call CLOCK_SPEF,$(1),slow) CLOCK_SPEF_FAST=$(call CLOCK_SPEF,$(1),fast) \
	$$(TIMER) scripts/clock_report.tcl > $(BUILD)/$(1)/clock_report.log 2>&1 \
	|| { tail -5 $(BUILD)/$(1)/clock_report.log; echo "FAIL clock report of $(1)"; exit 1; }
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
layout_def = $(or $($(1)_LAYOUT_DEF),$(if $(wildcard $(call FINAL_DEF,$(1))),$(call FINAL_DEF,$(1)),$(BUILD)/$(1)/placed.def))

define layout_rules
.PHONY: layout-checks-$(1)
layout-checks-$(1):
	@echo "layout targets of $(1) on $(call layout_def,$(1))"
	@python3 scripts/check_floorplan.py $(1) $(call layout_def,$(1)) --layout-targets \
	    --floorplan-def $(BUILD)/$(1)/1_floorplan.def
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

layout-checks: layout-checks-chk_engine layout-checks-kepel_chk
