# ----------------------------------------------------------------------
# ci.mk   Continuous integration target
# ----------------------------------------------------------------------

.PHONY: ci ci-quick

# Model tests, function and mutants at both levels, the flow at full size,
# early sign-off and the floorplan check on each placed level
ci:
	python3 scripts/ci.py

# The same without the mutant run, while working
ci-quick:
	python3 scripts/ci.py --skip-mutants
