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

.PHONY: sim sim-build sim-four-state sim-positions8 throughput-runs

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

# ----------------------------------------------------------------------
# Throughput by mask pair
# ----------------------------------------------------------------------

# Workload runs with the default strict mask and loose masks of 11, 8, 7
# and 6 bits over objects of 60 to 120 KiB, then the 64-byte run, at 16
# and at 8 positions. It is not part of sign-off or CI. The options exist
# in the bench of release 1.1, so make sim-throughput runs this in the
# patched copy, and a run that reports no applied pair fails.
THROUGHPUT_DIR     := $(SIM_DIR)/throughput
THROUGHPUT_LOOSE   := FFE00000 FF000000 FE000000 FC000000
THROUGHPUT_OPTIONS := +strict_mask=FFFE0000 +object_min=61440 +object_max=122880 +workload_bytes=4800000

throughput-runs: $(SIM_BINARY) $(SIM8_BINARY)
	@mkdir -p $(THROUGHPUT_DIR)
	@failed=0; \
	printf '%-9s  %-8s  %-13s  %16s  %10s  %8s\n' positions loose run bytes_per_kcycle bytes cycles; \
	for binary in $(SIM_BINARY) $(SIM8_BINARY); do \
	  for loose in $(THROUGHPUT_LOOSE) default; do \
	    if [ $$loose = default ]; then \
	      test=small_objects; options="+test=small_objects"; \
	    else \
	      test=workload; options="+test=workload $(THROUGHPUT_OPTIONS) +loose_mask=$$loose"; \
	    fi; \
	    start=$$(date +%s%N); \
	    $$binary $$options +seed=$(SIM_SEED) > $(THROUGHPUT_DIR)/run.log 2>&1; \
	    status=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    positions=$$(sed -n 's/^FIGURE positions //p' $(THROUGHPUT_DIR)/run.log); \
	    log=$(THROUGHPUT_DIR)/$${test}_$${positions}_$$loose.log; \
	    mv $(THROUGHPUT_DIR)/run.log $$log; \
	    result=$$($(SIM_CHECK)); \
	    case $$result in PASS*) ;; *) echo "$$result"; failed=1;; esac; \
	    if [ $$test = workload ] && [ $$loose != FFE00000 ] && ! grep -q "masks 0x" $$log; then \
	      echo "FAIL $$log: the bench applied no mask pair"; failed=1; \
	    fi; \
	    printf '%-9s  %-8s  %-13s  %16s  %10s  %8s\n' "$$positions" $$loose $$test \
	      "$$(sed -n 's/^FIGURE bytes_per_kcycle //p' $$log)" \
	      $$(sed -n 's/.*measured \([0-9]*\) bytes over \([0-9]*\) core cycles/\1 \2/p' $$log); \
	  done; \
	done; \
	test $$failed = 0
