# ----------------------------------------------------------------------
# sim.mk   Testbench runs in both simulators
# ----------------------------------------------------------------------

SIM_DIR   := build/tb
SIM_TOP   := kepel_chk_tb
SIM_SEED  ?= 1
SIM_JOBS  ?= 4
SIM_TESTS := workload small_objects fixed_16448 fixed_18000 periodic refusal \
             resets registers backpressure framing deadlock vectors

# Packages go first, and the PLL model stands in for its port stub
SIM_PACKAGES := rtl/eng_gear_pkg.sv rtl/eng_pkg.sv
SIM_RTL      := $(SIM_PACKAGES) $(filter-out $(SIM_PACKAGES) rtl/chk_pll.sv,$(sort $(wildcard rtl/*.sv)))
SIM_VIEWS    := $(sort $(wildcard views/*.sv))
SIM_BENCH    := tb/kepel_chk_tb_pkg.sv tb/kepel_chk_tb.sv
SIM_FILES    := $(SIM_RTL) $(SIM_VIEWS) $(SIM_BENCH)
SIM_BINARY   := $(SIM_DIR)/verilator/$(SIM_TOP)

# A run passes when the simulator exits with 0, the last line that the
# bench prints is BENCH PASS and no BENCH FAIL came before it. The exit
# status catches the design's own assertions. Verilator's closing lines
# start with a dash.
SIM_CHECK = last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    echo "PASS $$test ($$ms ms)"; \
  else \
    echo "FAIL $$test ($$ms ms, exit $$status): $$(grep -m 1 -E 'ERROR|%Error|Assertion|BENCH FAIL' $$log)"; failed=1; \
  fi

.PHONY: sim sim-build sim-four-state sim-positions8

# The design's immediate assertions are compiled in, so a decision later
# than the round trip or a cut FIFO overrun stops the run.
$(SIM_BINARY): $(SIM_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top-module $(SIM_TOP) \
	  -Mdir $(@D) -o $(SIM_TOP) -j $(SIM_JOBS) $(SIM_FILES) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/verilator.log; exit 1; }

sim-build: $(SIM_BINARY)

# Every run, one after the other, from the project's root
sim: $(SIM_BINARY)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_DIR)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(SIM_BINARY) +test=$$test +seed=$(SIM_SEED) > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(SIM_CHECK); \
	done; \
	grep -h '^FIGURE bytes_per_kcycle\|^FIGURE positions' $(SIM_DIR)/workload.log || true; \
	test $$failed = 0

# Four-state runs; the simulator's command comes from the tool settings
sim-four-state:
	@test -n "$(SIM_FOUR_STATE)" || { echo "FAIL sim-four-state: SIM_FOUR_STATE is not set in the tool settings"; exit 1; }
	@mkdir -p $(SIM_DIR)/four_state
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_DIR)/four_state/$$test.log; \
	  start=$$(date +%s%N); \
	  $(SIM_FOUR_STATE) -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) \
	    +test=$$test +seed=$(SIM_SEED) > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(SIM_CHECK); \
	done; \
	test $$failed = 0

# ----------------------------------------------------------------------
# Build at 8 positions
# ----------------------------------------------------------------------

# The engine package takes ENG_POSITIONS in this build alone, so the
# deadlock case of the review (44 KiB objects, a 4-bit loose mask) runs
# on engines of 8 positions. It is not part of sign-off or CI.
SIM8_DIR    := $(SIM_DIR)/positions8
SIM8_BINARY := $(SIM8_DIR)/verilator/$(SIM_TOP)
SIM8_TESTS  ?= deadlock

$(SIM8_BINARY): $(SIM_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top-module $(SIM_TOP) \
	  +define+ENG_POSITIONS=8 -Mdir $(@D) -o $(SIM_TOP) -j $(SIM_JOBS) $(SIM_FILES) > $(SIM8_DIR)/verilator.log 2>&1 \
	  || { tail -n 20 $(SIM8_DIR)/verilator.log; exit 1; }

sim-positions8: $(SIM8_BINARY)
	@failed=0; \
	for test in $(SIM8_TESTS); do \
	  log=$(SIM8_DIR)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(SIM8_BINARY) +test=$$test +seed=$(SIM_SEED) > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(SIM_CHECK); \
	  grep -h '^FIGURE positions' $$log | grep -qx 'FIGURE positions 8' \
	    || { echo "FAIL $$test: the build does not report 8 positions"; failed=1; }; \
	done; \
	test $$failed = 0
