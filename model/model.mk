# MODEL CHECKING

MODEL_DIR ?= build/model_check
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

# Each run is a model and the sizes it overrides, NAME=VALUE on the
# model's constant lines.
MODEL_RUNS := protocol_window protocol_progress protocol_reset protocol_double_reset replay_pipeline

protocol_window_SOURCE := model/protocol.m
protocol_window_SIZES :=
protocol_progress_SOURCE := model/protocol.m
protocol_progress_SIZES := RX_ENTRIES=1 PROGRESS=true
protocol_reset_SOURCE := model/protocol.m
protocol_reset_SIZES := RX_ENTRIES=1 RESETS=1
protocol_double_reset_SOURCE := model/protocol.m
protocol_double_reset_SIZES := SLOTS=2 BUILD_AHEAD=1 RX_ENTRIES=1 RESETS=2 PROGRESS=true
replay_pipeline_SOURCE := model/replay_pipeline.m
replay_pipeline_SIZES :=

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_size = sed -i 's/^  $(call model_name,$(1)): [^;]*;/  $(call model_name,$(1)): $(call model_value,$(1));/' $(2) && grep -q '^  $(call model_name,$(1)): $(call model_value,$(1));' $(2)

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).log)
	@grep -H "states, " $^

# A size that does not match its constant line fails the run rather than
# checking the default. The verifier exits non-zero on an error and timeout
# exits 124, so a counterexample or a run past the limit fails make.
define model_run
$(MODEL_DIR)/$(1).m: $($(1)_SOURCE) model/model.mk
	@mkdir -p $(MODEL_DIR)
	cp $$< $$@.tmp
	$(foreach size,$($(1)_SIZES),$(call model_size,$(size),$$@.tmp) && ) true
	mv $$@.tmp $$@

$(MODEL_DIR)/$(1).c: $(MODEL_DIR)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --colour off --output $$@ $$<

$(MODEL_DIR)/$(1).verifier: $(MODEL_DIR)/$(1).c
	cc -O2 -mcx16 -o $$@ $$< -lpthread

$(MODEL_DIR)/$(1).log: $(MODEL_DIR)/$(1).verifier
	timeout $(MODEL_TIME_LIMIT) ./$$< > $$@.tmp 2>&1 || { tail -40 $$@.tmp; exit 1; }
	grep -q "No error found" $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
