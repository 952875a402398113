# ----------------------------------------------------------------------------
# model.mk : build and run the Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_SRC     := models
MODEL_DIR     ?= build/model
MODEL_THREADS ?= 8
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O3 -mcx16

# Deadlock mode per model: the retire model has a clock rule that is always
# enabled, so its deadlock check is the liveness property instead.
MODEL_DEADLOCK_rob_protocol := stuck
MODEL_DEADLOCK_rob_retire   := off

# The retire model's liveness pass runs on one thread and is faster on
# unpacked states, for about 20% more memory.
MODEL_PACK_rob_protocol := on
MODEL_PACK_rob_retire   := off

MODELS := rob_protocol rob_retire

.PHONY: model
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%)
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) \
	  --pack-state $(MODEL_PACK_$*) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$(abspath $<) > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "states, .* rules fired" $@
