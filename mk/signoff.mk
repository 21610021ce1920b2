# ----------------------------------------------------------------------
# signoff.mk   Every level from RTL to GDS, sign-off and own checks
# ----------------------------------------------------------------------

.PHONY: signoff

# Jobs of the sign-off command: the machine's processors, at most ten
SIGNOFF_CORES ?= $(shell n=$$(nproc); echo $$(( n < 10 ? n : 10 )))

# Release 1.1 signs off the engine and the top after the ECO. The engine
# signs off before the top, whose levels check reads the engine's run.
# The 1.0 layouts, which the ECO starts from, must come out byte for byte
# as recorded. Every step runs even when an earlier one fails, and the
# target fails if any did.
SIGNOFF_TOP_DIR := $(BUILD)/kepel_chk_eco

signoff: engine top eco
	@failed=""; \
	$(MAKE) --no-print-directory eco-base-check || failed="$$failed eco-base-check"; \
	signoff run signoff/chk_engine.toml -j $(SIGNOFF_CORES) || failed="$$failed signoff-chk_engine"; \
	signoff run signoff/kepel_chk_eco.toml -j $(SIGNOFF_CORES) || failed="$$failed signoff-kepel_chk_eco"; \
	$(MAKE) --no-print-directory eco-scan-chains || failed="$$failed eco-scan-chains"; \
	for target in scan-sim reset-sim flat-timing pll-timing budgets pll-halo clock-report layout-checks; do \
	  $(MAKE) --no-print-directory $$target TOP_DIR=$(SIGNOFF_TOP_DIR) || failed="$$failed $$target"; \
	done; \
	python3 scripts/check_floorplan.py chk_engine $(BUILD)/chk_engine/final.def || failed="$$failed floorplan-chk_engine"; \
	python3 scripts/check_floorplan.py kepel_chk $(SIGNOFF_TOP_DIR)/final.def || failed="$$failed floorplan-kepel_chk_eco"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"
