# ----------------------------------------------------------------------
# signoff.mk   Every level from RTL to GDS, sign-off and own checks
# ----------------------------------------------------------------------

.PHONY: signoff

SIGNOFF_CORES ?= 4

# The engine signs off before the top, whose levels check reads the
# engine's run. Every step runs even when an earlier one fails, and the
# target fails if any did.
signoff: engine top
	@failed=""; \
	for level in chk_engine kepel_chk; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) || failed="$$failed signoff-$$level"; \
	done; \
	for target in scan-sim reset-sim flat-timing pll-timing budgets pll-halo clock-report layout-checks; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for level in chk_engine kepel_chk; do \
	  python3 scripts/check_floorplan.py $$level $(BUILD)/$$level/final.def || failed="$$failed floorplan-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"
