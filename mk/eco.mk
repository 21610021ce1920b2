# ----------------------------------------------------------------------
# eco.mk   Release 1.1 functional ECO on the routed top
# ----------------------------------------------------------------------

# The 1.0 sources stay as they are. The patch is applied to a copy, which
# is synthesized, and the ECO stage brings the new netlist into the
# routed 1.0 top.
ECO_PATCH  := eco/lost_count.patch
ECO_COPY   := constraints designs doc model rtl tb tests views
ECO_SRC    := $(BUILD)/eco_src
ECO_DIR    := $(BUILD)/kepel_chk_eco
ECO_BASE   := $(BUILD)/kepel_chk
ECO_ENV     = LEVEL=kepel_chk BUILD_DIR=$(ECO_DIR) BASE_DIR=$(ECO_BASE) SDC_FILE=$(kepel_chk_SDC) \
              NETLIST=$(ECO_DIR)/synth.v

.PHONY: eco eco-src eco-synth eco-stage equiv-eco equiv-final-eco checks-eco

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_SRC)/design.json
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_DIR)/synth.v
eco-stage: $(ECO_DIR)/9_eco.odb

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

ECO_COPY_FILES = $(shell find $(ECO_COPY) -type f | sort)

$(ECO_SRC)/applied.inputs: $(ECO_PATCH) FORCE
	$(call write_if_changed,$(ECO_PATCH) $(ECO_COPY_FILES),$(ECO_COPY))

$(ECO_SRC)/applied: $(ECO_SRC)/applied.inputs
	@echo "patch of the 1.0 sources"
	@rm -rf $(ECO_SRC)/tree
	@mkdir -p $(ECO_SRC)/tree
	@cp -r $(ECO_COPY) $(ECO_SRC)/tree/
	@patch -p1 -s -d $(ECO_SRC)/tree --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

ECO_RTL = $(addprefix $(ECO_SRC)/tree/,$(shell cd $(ECO_SRC)/tree 2>/dev/null && python3 $(CURDIR)/flow/design_files.py kepel_chk))

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

$(ECO_DIR)/synth.inputs: $(ECO_SRC)/applied constraints/kepel_chk.sdc $(SYNTH_SCRIPT) FORCE
	$(call write_if_changed,$(ECO_RTL) constraints/kepel_chk.sdc $(SYNTH_SCRIPT) $(kepel_chk_SLOW_MACRO_LIBS),kepel_chk chk_engine chk_pll $(SYNTH_DONT_USE))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	@mkdir -p $(@D)/reports
	@echo "synthesis of the patched kepel_chk"
	@SYNTH_TOP=kepel_chk SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(kepel_chk_SDC) SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
	SYNTH_BLACKBOXES="chk_engine chk_pll" SYNTH_PARAMETERS="" \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(kepel_chk_SLOW_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -A3 "^Cells\|cells" $(@D)/reports/synth_results.rpt | head -8

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

# Chains of the clock domains that gain flops, as in the top's scan plan
ECO_SCAN_PLAN := fab_clk 47 49 ref_clk 50 50

$(ECO_DIR)/eco_netlist.v: $(ECO_DIR)/synth.v $(ECO_BASE)/final.def flow/eco_netlist.py
	@echo "scan of the patched netlist"
	@python3 flow/eco_netlist.py --new $(ECO_DIR)/synth.v --routed $(ECO_BASE)/final.v \
	    --routed-def $(ECO_BASE)/final.def --plan "$(ECO_SCAN_PLAN)" \
	    --out $@ --report $(ECO_DIR)/reports/eco_netlist.rpt
	@head -2 $(ECO_DIR)/reports/eco_netlist.rpt

$(ECO_DIR)/9_eco.inputs: $(ECO_DIR)/eco_netlist.v $(ECO_BASE)/final.def flow/func_eco.tcl constraints/kepel_chk.sdc FORCE
	$(call write_if_changed,$(ECO_DIR)/eco_netlist.v $(ECO_BASE)/9_eco.odb flow/func_eco.tcl constraints/kepel_chk.sdc $(kepel_chk_FLOW) $(call stage_hooks,func_eco func_eco_repair))

$(ECO_DIR)/9_eco.odb: $(ECO_DIR)/9_eco.inputs
	@echo "functional eco of kepel_chk"
	@$(ECO_ENV) ECO_NETLIST=$(ECO_DIR)/eco_netlist.v $(LAYOUT) flow/func_eco.tcl \
	    > $(ECO_DIR)/10_eco.log 2>&1 || { tail -20 $(ECO_DIR)/10_eco.log; exit 1; }
	@cat $(ECO_DIR)/reports/10_eco.rpt

# Extraction, reports and hand-off files, as for the 1.0 top
$(ECO_DIR)/final.inputs: $(ECO_DIR)/9_eco.odb flow/final.tcl FORCE
	$(call write_if_changed,$(ECO_DIR)/9_eco.odb constraints/kepel_chk.sdc flow/final.tcl $(kepel_chk_FLOW))

$(ECO_DIR)/final.def: $(ECO_DIR)/final.inputs
	@echo "final of the changed kepel_chk"
	@$(ECO_ENV) $(LAYOUT) flow/final.tcl > $(ECO_DIR)/9_final.log 2>&1 || { tail -20 $(ECO_DIR)/9_final.log; exit 1; }
	@cat $(ECO_DIR)/reports/9_final.rpt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py $(BUILD)/chk_engine/final.gds
	@echo "gds of the changed kepel_chk"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(kepel_chk_MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(BUILD)/chk_engine/final.gds,--gds $(gds)) \
	    --empty fakeram --empty fakeregfile --empty chk_pll \
	    --out $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# Design description of the patched copy, for its sign-off
$(ECO_SRC)/design.json: $(ECO_SRC)/applied scripts/eco_design.py
	@python3 scripts/eco_design.py $(ECO_SRC)/tree/designs/kepel_chk.json $(ECO_SRC)/tree $@

# Throughput by mask pair on the patched bench, outside CI and sign-off
.PHONY: sim-throughput
sim-throughput: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -C $(ECO_SRC)/tree -f $(CURDIR)/mk/sim.mk throughput-runs SIM_SEED=$(SIM_SEED)

# Chain summary of the changed top for its scan shift simulation, made
# after the ECO stage. The routed files are read, never named as targets,
# so that this does not start a rebuild of that stage.
.PHONY: eco-scan-chains
eco-scan-chains: $(ECO_DIR)/reports/scan_chains.rpt

$(ECO_DIR)/reports/scan_chains.rpt: $(ECO_DIR)/final.v $(ECO_DIR)/reports/eco_netlist.rpt $(ECO_BASE)/reports/scan_chains.rpt \
        scripts/eco_scan_chains.py scripts/scan_chains.py flow/kepel_chk.tcl
	@echo "scan chains of the changed kepel_chk"
	@rm -f $@
	@output=$$(python3 scripts/eco_scan_chains.py --netlist $(ECO_DIR)/final.v --base $(ECO_BASE)/reports/scan_chains.rpt \
	    --eco $(ECO_DIR)/reports/eco_netlist.rpt --settings flow/kepel_chk.tcl --out $@); \
	status=$$?; \
	if [ $$status = 0 ]; then echo "$$output" | tail -n 1; else echo "$$output" | grep '^FAIL'; fi; \
	exit $$status

# ----------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------

equiv-eco: $(ECO_DIR)/synth.v
	@echo "equivalence of the patched kepel_chk"
	@$(EQUIVALENCE) $(ECO_DIR) kepel_chk "$(kepel_chk_CLOCKS)" "chk_engine chk_pll" \
	    "$(SLOW_CELL_LIBS) $(kepel_chk_EQUIV_LIBS)" $(ECO_RTL)

# The ECO netlist, scan held off
equiv-final-eco: $(ECO_DIR)/final.def
	@echo "equivalence of the changed kepel_chk"
	@EQUIV_NETLIST=$(ECO_DIR)/final.v EQUIV_SCAN_OUTPUTS=scan_out \
	$(EQUIVALENCE) $(ECO_DIR) kepel_chk "$(kepel_chk_CLOCKS)" "chk_engine chk_pll" \
	    "$(SLOW_CELL_LIBS) $(kepel_chk_EQUIV_LIBS)" $(ECO_RTL)

# ----------------------------------------------------------------------
# Integration checks of the changed top in each mode
# ----------------------------------------------------------------------

checks-eco: $(ECO_DIR)/reports/10_checks_func.rpt $(ECO_DIR)/reports/10_checks_shift.rpt

$(ECO_DIR)/reports/10_checks_%.rpt: $(ECO_DIR)/final.def flow/checks.tcl constraints/kepel_chk.sdc
	@echo "checks of the changed kepel_chk, mode $*"
	@SIGNOFF_MODE=$* $(ECO_ENV) $(LAYOUT) flow/checks.tcl > $(ECO_DIR)/10_checks_$*.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/10_checks_$*.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------
# Routed 1.0 layouts, byte for byte
# ----------------------------------------------------------------------

# eco/base_defs.sha256 holds the digests of the routed 1.0 DEFs that the
# ECO starts from; make eco-base-digest writes it from a build.
ECO_BASE_DIGEST := eco/base_defs.sha256
ECO_BASE_DEFS    = $(BUILD)/chk_engine/final.def $(BUILD)/kepel_chk/final.def

.PHONY: eco-base-check eco-base-digest
eco-base-check:
	@for level in chk_engine kepel_chk; do \
	  want=$$(awk -v level=$$level '$$2 == level {print $$1}' $(ECO_BASE_DIGEST)); \
	  have=$$(sha256sum $(BUILD)/$$level/final.def | cut -d' ' -f1); \
	  if [ -z "$$want" ]; then echo "FAIL eco-base-check: no digest of $$level"; exit 1; fi; \
	  if [ "$$want" != "$$have" ]; then echo "FAIL eco-base-check: $$level final.def differs from the 1.0 layout"; exit 1; fi; \
	  echo "PASS eco-base-check: $$level final.def is the 1.0 layout"; \
	done

eco-base-digest:
	@{ echo "# Routed 1.0 DEFs that the ECO starts from, written by make eco-base-digest"; \
	   for level in chk_engine kepel_chk; do \
	     echo "$$(sha256sum $(BUILD)/$$level/final.def | cut -d' ' -f1) $$level"; \
	   done; } > $(ECO_BASE_DIGEST)
