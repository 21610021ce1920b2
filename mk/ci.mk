# ----------------------------------------------------------------------
# ci.mk   Continuous integration target
# ----------------------------------------------------------------------

.PHONY: ci ci-quick

# Model tests; function, coverage and mutants through the sign-off
# command; the flow at full size to GDS at both levels; equivalence of
# the synthesized and routed netlists; the scan shift and reset
# simulations; the routed levels' integration checks, router DRC and
# slack against the pending list; early sign-off and the floorplan check
ci:
	python3 scripts/ci.py

# The same without the mutant run, while working
ci-quick:
	python3 scripts/ci.py --skip-mutants
