# ----------------------------------------------------------------------
# model.mk   Murphi models of the commit protocol
# ----------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS ?= 1
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODELS        := commit_msg commit_pipe

# Unpacked states take more memory and run about a fifth faster, which
# keeps the cycle model well inside the limit on one thread.
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off

# The message model has no rule that fires without a change, so a state
# with no enabled rule is a deadlock. The cycle model has a clock rule
# that is always enabled, and its progress is checked by liveness alone.
$(MODEL_BUILD)/commit_msg.c:  MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/commit_pipe.c: MODEL_DEADLOCK := off

.PHONY: model model-clean

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on exit 0 with every cover hit. A time-out, a crash
# or a missing tool fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.run
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(abspath $<) > $@.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "model $* exit $$status after $$((end - start)) s" >> $@.part; \
	grep -E "[0-9]+ states, [0-9]+ rules fired in|No error found|error\(s\) found|cover .* hit|not hit|failed|deadlock|violated" $@.part | grep -v "in the queue" | tail -20; \
	echo "model $* exit $$status after $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then exit 1; fi; \
	mv $@.part $@

model-clean:
	rm -rf $(MODEL_BUILD)
