# ----------------------------------------------------------------------------
# model.mk : build and run the Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_SRC     := models
MODEL_DIR     ?= build/model
MODEL_THREADS ?= 8
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O3 -mcx16

# Deadlock mode per model: the pipeline and retire models have a clock rule
# that is always enabled, so their deadlock check is the liveness property.
MODEL_DEADLOCK_rob_protocol := stuck
MODEL_DEADLOCK_rob_pipeline := off
MODEL_DEADLOCK_rob_retire   := off

# The pipeline model's liveness pass runs on one thread and is faster on
# unpacked states, for about 20% more memory.
MODEL_PACK_rob_protocol := on
MODEL_PACK_rob_pipeline := off
MODEL_PACK_rob_retire   := off

MODELS := rob_protocol rob_pipeline rob_retire

# ============================================================================
# Models at their committed sizes
# ============================================================================

.PHONY: model model-release-1.0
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

# ============================================================================
# Retire model with the picker of release 1.0
# ============================================================================

# The same source with HOLD_OFFER false must break the bank bound, so the
# target passes only on that invariant's failure. It runs on one thread,
# which keeps the search breadth first and the trace the shortest one.
RETIRE_1_0       := $(MODEL_DIR)/rob_retire_1_0
RETIRE_1_0_BOUND := a relaxed line waits for at most BANK_TAGS - 1 grants of its bank

.SECONDARY: $(RETIRE_1_0).m $(RETIRE_1_0).c $(RETIRE_1_0)
model-release-1.0: $(RETIRE_1_0).log

$(RETIRE_1_0).m: $(MODEL_SRC)/rob_retire.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^\(  HOLD_OFFER *: *\)true;/\1false;/' $< > $@.tmp
	grep -q '^  HOLD_OFFER *: *false;' $@.tmp
	mv $@.tmp $@

$(RETIRE_1_0).c: $(RETIRE_1_0).m
	rumur --threads 1 --deadlock-detection off --pack-state off --output $@ $<

$(RETIRE_1_0).log: $(RETIRE_1_0)
	@if $(abspath $<) > $@.tmp 2>&1; then \
	  tail -n 20 $@.tmp; echo "release 1.0 picker met the bank bound"; exit 1; \
	fi
	@grep -q 'invariant "$(RETIRE_1_0_BOUND)" failed' $@.tmp \
	  || { tail -n 40 $@.tmp; echo "release 1.0 picker did not fail on the bank bound"; exit 1; }
	mv $@.tmp $@
	@grep -E "invariant .* failed|states, .* rules fired" $@
	@echo "trace: $$(grep -c '^Rule' $@) rules, $$(grep -c '^Rule "clock"' $@) clock edges"
