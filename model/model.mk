# ============================================================================
# model.mk  Model checks of the message protocol and the lookup pipeline
# ============================================================================
# Included by the top Makefile for `make model`, which runs outside CI.

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := protocol pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# The message model has no idle rule, so a state without an enabled rule is
# a deadlock. The pipeline model clocks in every state, so there a clock
# that changes nothing is one.
MODEL_DEADLOCK_protocol := stuck
MODEL_DEADLOCK_pipeline := stuttering

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) \
	  --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that reports an error, crashes or runs out of time fails.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, not finished in $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | tail -1; \
	  echo "model $*: FAIL (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log \
	  | sed "s/^[[:space:]]*/model $*: pass, /"
