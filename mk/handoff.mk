# ----------------------------------------------------------------------
# handoff.mk   Hand-off views of both levels, PLL halo check
# ----------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-sdc handoff-timing handoff-manifest pll-halo

BUILD        ?= build
TOP_DIR      ?= $(BUILD)/kepel_chk
HANDOFF_FROM ?= $(BUILD)
HANDOFF_DIR  ?= $(TOP_CHECKS)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

HANDOFF_LEVELS  := chk_engine kepel_chk
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# The routed views are read from HANDOFF_FROM through links in the work
# folder, never named as targets of the flow, so that the hand-off never
# starts a rebuild. A missing routed file fails here. A link is made
# once, so the work folder must be removed when HANDOFF_FROM changes.
# A top other than the 1.0 one (TOP_DIR) is read from its own folder.
HANDOFF_TOP = $(if $(filter $(BUILD),$(TOP_CHECKS)),$(HANDOFF_FROM)/kepel_chk,$(TOP_DIR))

$(HANDOFF_WORK)/kepel_chk/%:
	@test -f $(HANDOFF_TOP)/$* || { echo "FAIL handoff: missing $(HANDOFF_TOP)/$*"; exit 1; }
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(HANDOFF_TOP)/$*) $@

$(HANDOFF_WORK)/%:
	@test -f $(HANDOFF_FROM)/$* || { echo "FAIL handoff: missing $(HANDOFF_FROM)/$*"; exit 1; }
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(HANDOFF_FROM)/$*) $@

# ======================================================================
# PLL halo
# ======================================================================

# Lists by net every shape on M1 to M7 in the PLL's halo and every
# instance there, and fails on any net that is not on a PLL pin and on
# any cell. PLL_HALO_LAYOUT may name a DEF (read with the LEFs) or a
# database of the layout tool.
PLL_HALO_LAYOUT ?= $(HANDOFF_WORK)/kepel_chk/final.odb
PLL_HALO_REPORT ?= $(HANDOFF_DIR)/kepel_chk/pll_halo.rpt

pll-halo: $(HANDOFF_WORK)/chk_engine/abstract/chk_engine.lef $(filter $(HANDOFF_WORK)/%,$(PLL_HALO_LAYOUT))
	@test -f $(PLL_HALO_LAYOUT) || { echo "FAIL pll-halo: missing $(PLL_HALO_LAYOUT)"; exit 1; }
	@mkdir -p $(dir $(PLL_HALO_REPORT)) $(HANDOFF_LOGS)
	@rm -f $(PLL_HALO_REPORT)
	@echo "PLL halo on $(PLL_HALO_LAYOUT)"
	@LEVEL=kepel_chk BUILD_DIR=$(HANDOFF_WORK)/kepel_chk SDC_FILE=constraints/kepel_chk.sdc \
	HALO_LAYOUT=$(PLL_HALO_LAYOUT) HALO_REPORT=$(PLL_HALO_REPORT) \
	$(LAYOUT) scripts/pll_halo.tcl > $(HANDOFF_LOGS)/pll_halo.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) pll-halo' $(HANDOFF_LOGS)/pll_halo.log || tail -5 $(HANDOFF_LOGS)/pll_halo.log; \
	test -f $(PLL_HALO_REPORT) && sed -n '/^# Nets/,$$p' $(PLL_HALO_REPORT); \
	exit $$status

# ======================================================================
# Views of each level
# ======================================================================

# Routed database, DEF, GDS, netlists and SPEF, as the flow wrote them.
# The kit has one set of extraction rules, so one SPEF serves every corner.
define copy_rules
$(HANDOFF_DIR)/$(1)/$(1)$(3): $(HANDOFF_WORK)/$(1)/$(2)
	@mkdir -p $$(@D)
	cp -L $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach pair,final.odb:.odb final.def:.def final.gds:.gds \
    final.v:.v final_pg.v:_pg.v final.spef:.spef,\
    $(eval $(call copy_rules,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# The engine's LEF and timing views are those that the top was built with
$(foreach file,.lef $(HANDOFF_CORNERS:%=_%.lib),\
    $(eval $(call copy_rules,chk_engine,abstract/chk_engine$(file),$(file))))

# The top's LEF and timing views, each in a session of its own by the
# abstract script, from the constraints without driving cells
$(HANDOFF_DIR)/kepel_chk/kepel_chk.lef: $(HANDOFF_WORK)/kepel_chk/final.odb \
        $(HANDOFF_WORK)/chk_engine/abstract/chk_engine.lef flow/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "abstract LEF of kepel_chk"
	@LEVEL=kepel_chk BUILD_DIR=$(HANDOFF_WORK)/kepel_chk SDC_FILE=constraints/kepel_chk.sdc CORNER=LEF \
	$(LAYOUT) flow/abstract.tcl > $(HANDOFF_LOGS)/abstract_lef.log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/abstract_lef.log; exit 1; }
	@cp $(HANDOFF_WORK)/kepel_chk/abstract/kepel_chk.lef $@

$(HANDOFF_DIR)/kepel_chk/kepel_chk_%.lib: $(HANDOFF_WORK)/kepel_chk/final.odb $(HANDOFF_WORK)/kepel_chk/final.spef \
        $(HANDOFF_WORK)/chk_engine/abstract/chk_engine.lef $(HANDOFF_WORK)/chk_engine/abstract/chk_engine_%.lib \
        views/chk_pll_ss.lib views/chk_pll_tt.lib views/chk_pll_ff.lib flow/abstract.tcl constraints/kepel_chk.sdc
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "timing view $* of kepel_chk"
	@LEVEL=kepel_chk BUILD_DIR=$(HANDOFF_WORK)/kepel_chk SDC_FILE=constraints/kepel_chk.sdc CORNER=$* \
	$(LAYOUT) flow/abstract.tcl > $(HANDOFF_LOGS)/abstract_$*.log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/abstract_$*.log; exit 1; }
	@cp $(HANDOFF_WORK)/kepel_chk/abstract/kepel_chk_$*.lib $@

# PLL views, as committed
HANDOFF_PLL := chk_pll.lef chk_pll_ss.lib chk_pll_tt.lib chk_pll_ff.lib chk_pll_model.sv

$(HANDOFF_DIR)/chk_pll/%: views/%
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
                   $(foreach suffix,.odb .def .gds .v _pg.v .spef .lef $(HANDOFF_CORNERS:%=_%.lib),\
                     $(HANDOFF_DIR)/$(level)/$(level)$(suffix))) \
                 $(HANDOFF_PLL:%=$(HANDOFF_DIR)/chk_pll/%)

handoff-views: $(HANDOFF_VIEWS)

# ======================================================================
# Constraints of each mode
# ======================================================================

# The committed constraints take the port budgets from the mean clock
# arrival through the sign-off helper. Each mode is read on the routed
# database with the tree built and written out resolved, so that the
# hand-off SDC names its reference pins and needs no helper. The
# findings of check_setup and the worst slack at the slow corner are
# kept for the check below.
define HANDOFF_SDC_WRITE
source flow/common.tcl

read_timing SS
read_db $$build_dir/final.odb
read_spef $$build_dir/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $$::env(HANDOFF_SDC)

check_setup -verbose > $$::env(HANDOFF_FINDINGS)
report_worst_slack -max -digits 2 >> $$::env(HANDOFF_FINDINGS)
report_worst_slack -min -digits 2 >> $$::env(HANDOFF_FINDINGS)
endef

# A fresh session reads the written SDC with the helper out of reach:
# sourcing a file from its folder stops the session, and its procedures
# must not exist afterwards. check_setup and the worst slack must give
# exactly what the committed constraints gave, tool messages aside.
define HANDOFF_SDC_CHECK
source flow/common.tcl

set helper_dir $$::env(HANDOFF_HELPERS)
rename source source_file
proc source {args} {
    global helper_dir
    set file [file normalize [lindex $$args end]]
    if {[string first $$helper_dir/ $$file] == 0} {
        error "the constraints source $$file"
    }
    uplevel 1 [list source_file {*}$$args]
}

read_timing SS
read_db $$build_dir/final.odb
read_spef $$build_dir/final.spef
puts "constraints of mode $$::env(SIGNOFF_MODE)"
read_sdc $$::env(HANDOFF_SDC)
puts "constraints read"
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $$name] ne ""} {
        error "the helper procedure $$name is defined"
    }
}

check_setup -verbose > $$::env(HANDOFF_FINDINGS)
report_worst_slack -max -digits 2 >> $$::env(HANDOFF_FINDINGS)
report_worst_slack -min -digits 2 >> $$::env(HANDOFF_FINDINGS)
endef

# $(1) level, $(2) mode
define sdc_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/final.odb $(HANDOFF_WORK)/$(1)/final.spef \
        $(if $(filter kepel_chk,$(1)),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/chk_engine/abstract/chk_engine_%.lib) \
        $(HANDOFF_WORK)/chk_engine/abstract/chk_engine.lef views/chk_pll_ss.lib views/chk_pll.lef) constraints/$(1).sdc
	@mkdir -p $$(@D) $(HANDOFF_LOGS) $(HANDOFF_DIR)/checks
	@echo "constraints of $(1), mode $(2)"
	$$(file >$(HANDOFF_WORK)/write_sdc.tcl,$$(HANDOFF_SDC_WRITE))
	@SIGNOFF_MODE=$(2) LEVEL=$(1) BUILD_DIR=$(HANDOFF_WORK)/$(1) SDC_FILE=constraints/$(1).sdc \
	HANDOFF_SDC=$$@.new HANDOFF_FINDINGS=$(HANDOFF_DIR)/checks/$(1)_$(2).committed \
	$$(LAYOUT) $(HANDOFF_WORK)/write_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(HANDOFF_DIR)/checks/$(1)_$(2).rpt: $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc
	@echo "hand-off SDC of $(1), mode $(2), read alone"
	$$(file >$(HANDOFF_WORK)/check_sdc.tcl,$$(HANDOFF_SDC_CHECK))
	@rm -f $$@
	@sdc=$$(or $$(HANDOFF_CHECK_SDC),$$<); \
	SIGNOFF_MODE=$(2) LEVEL=$(1) BUILD_DIR=$(HANDOFF_WORK)/$(1) SDC_FILE=$$$$sdc HANDOFF_SDC=$$$$sdc \
	HANDOFF_HELPERS=$(SDC_HELPERS) HANDOFF_FINDINGS=$(HANDOFF_DIR)/checks/$(1)_$(2).handoff \
	$$(LAYOUT) $(HANDOFF_WORK)/check_sdc.tcl > $(HANDOFF_LOGS)/check_$(1)_$(2).log 2>&1; \
	status=$$$$?; \
	warnings=$$$$(sed -n '/^constraints of mode/,/^constraints read/p' $(HANDOFF_LOGS)/check_$(1)_$(2).log | grep -c -E '^(Warning|Error|\[WARNING|\[ERROR)'); \
	if [ $$$$status != 0 ]; then \
	  echo "FAIL hand-off SDC of $(1), mode $(2): $$$$(grep -m 1 -E '^Error' $(HANDOFF_LOGS)/check_$(1)_$(2).log)"; exit 1; fi; \
	if [ $$$$warnings != 0 ]; then \
	  echo "FAIL hand-off SDC of $(1), mode $(2): $$$$warnings warnings while reading it"; exit 1; fi; \
	if ! diff <(grep -v '^\[' $(HANDOFF_DIR)/checks/$(1)_$(2).committed) <(grep -v '^\[' $(HANDOFF_DIR)/checks/$(1)_$(2).handoff); then \
	  echo "FAIL hand-off SDC of $(1), mode $(2): check_setup or worst slack differ from the committed constraints"; exit 1; fi; \
	{ echo "# $$$$sdc read alone, as the committed constraints with the helper"; \
	  grep -v '^\[INFO' $(HANDOFF_DIR)/checks/$(1)_$(2).handoff; } > $$@; \
	cat $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rules,$(level),$(mode)))))

HANDOFF_SDCS   := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/checks/$(level)_$(mode).rpt))

handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_CHECKS)

# ======================================================================
# Flat timing and budgets
# ======================================================================

# Flat timing of both modes at both corners on the routed views, and the
# partition budgets from the same reports when the Makefile has their
# target. One call builds both, so that the flat runs are made once.
HANDOFF_FLAT    := $(HANDOFF_WORK)/flat
HANDOFF_BUDGETS ?= budgets

handoff-timing:
	@mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_DIR)/timing/*.rpt
	@targets=flat-timing; \
	if $(MAKE) --no-print-directory -n $(HANDOFF_BUDGETS) > /dev/null 2>&1; then targets="$$targets $(HANDOFF_BUDGETS)"; fi; \
	$(MAKE) --no-print-directory -k $$targets BUILD=$(HANDOFF_FROM) FLAT_SOURCE=final FLAT_DIR=$(HANDOFF_FLAT) \
	  2>&1 | tee $(HANDOFF_LOGS)/timing.log; \
	status=$${PIPESTATUS[0]}; \
	for file in $(HANDOFF_FLAT)/*.rpt; do \
	  test -f $$file || continue; \
	  case $$(basename $$file) in budgets.rpt) name=budgets.rpt ;; *) name=flat_$$(basename $$file) ;; esac; \
	  cp $$file $(HANDOFF_DIR)/timing/$$name; \
	done; \
	if [ "$$targets" = flat-timing ]; then \
	  echo "FAIL handoff: no $(HANDOFF_BUDGETS) target in the Makefile, so the partition budgets table is missing"; exit 1; fi; \
	test -f $(HANDOFF_DIR)/timing/budgets.rpt || echo "FAIL handoff: the budgets target wrote no table"; \
	test -f $(HANDOFF_DIR)/timing/flat_summary.rpt || echo "FAIL handoff: flat timing wrote no summary"; \
	exit $$status

# ======================================================================
# Manifest and the whole hand-off
# ======================================================================

handoff-manifest:
	@python3 scripts/manifest.py $(HANDOFF_DIR) --layouts $(HANDOFF_FROM)

# Every part runs even when an earlier one fails, and the hand-off
# fails if any did; the manifest then names what is missing.
handoff:
	@failed=""; \
	for target in handoff-views handoff-sdc pll-halo handoff-timing; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory handoff-manifest || failed="$$failed manifest"; \
	if [ -n "$$failed" ]; then echo "FAIL handoff:$$failed"; exit 1; fi; \
	echo "PASS handoff, views in $(HANDOFF_DIR)"
