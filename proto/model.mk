# =============================================================================
# model.mk  Murphi protocol models, run outside CI
# =============================================================================

PROTO_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS        := copy_messages redirect_pipeline

RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-broken

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(PROTO_DIR)/%.m $(PROTO_DIR)/model.mk | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# A time-out or a missing tool fails like a counterexample.
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v 'states explored' $(MODEL_BUILD)/$$name.log | tail -60; \
	    echo "model $$name FAILED, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -A 4 '^State Space Explored' $(MODEL_BUILD)/$$name.log | tail -2; \
	done

# Each copy carries one broken rule and must end in a counterexample.
model-broken: | $(MODEL_BUILD)
	@mkdir -p $(MODEL_BUILD)/broken
	sed -e 's/entries\[e\].state = E_WAIT & window_clear(e)/entries[e].state = E_WAIT/' \
	  $(PROTO_DIR)/copy_messages.m > $(MODEL_BUILD)/broken/copy_recopy_early.m
	sed -e 's/start_wait := unmatched_write();/start_wait := false;/' \
	  $(PROTO_DIR)/copy_messages.m > $(MODEL_BUILD)/broken/copy_no_start_delay.m
	sed -e 's/ & code\[s\] = OLD & !any_dirty(e);/;/' \
	  $(PROTO_DIR)/copy_messages.m > $(MODEL_BUILD)/broken/copy_zero_when_dirty.m
	sed -e 's/      code\[s\] := WRITTEN;/      code[s] := OLD;/' \
	  $(PROTO_DIR)/copy_messages.m > $(MODEL_BUILD)/broken/copy_no_written_mark.m
	sed -e 's/entries\[e\].state = E_WAIT & window_clear(e)/& \& !entries[e].held/' \
	  $(PROTO_DIR)/copy_messages.m > $(MODEL_BUILD)/broken/copy_held_never_recopied.m
	sed -e 's/before\[e\].state = E_WAIT & window_clear(before\[e\])/before[e].state = E_WAIT/' \
	  $(PROTO_DIR)/redirect_pipeline.m > $(MODEL_BUILD)/broken/pipeline_recopy_early.m
	sed -e 's/^\( *\)| in_stage(3, allocate, m);/\1;/' \
	  $(PROTO_DIR)/redirect_pipeline.m > $(MODEL_BUILD)/broken/pipeline_alloc_without_r3.m
	sed -e 's/^  RETAIN   : 3;/  RETAIN   : 2;/' \
	  $(PROTO_DIR)/redirect_pipeline.m > $(MODEL_BUILD)/broken/pipeline_retain_2.m
	@for name in copy_recopy_early copy_no_start_delay copy_zero_when_dirty copy_no_written_mark \
	    copy_held_never_recopied \
	    pipeline_recopy_early pipeline_alloc_without_r3 pipeline_retain_2; do \
	  base=$(MODEL_BUILD)/broken/$$name; \
	  if cmp -s $$base.m $(PROTO_DIR)/copy_messages.m || cmp -s $$base.m $(PROTO_DIR)/redirect_pipeline.m; then \
	    echo "broken $$name: edit did not apply"; exit 1; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  if grep -q 'error(s) found' $$base.log; then \
	    echo "broken $$name: caught, $$(grep -m 1 -E 'failed|violated|steered|went back|twice' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "broken $$name: NOT caught, see $$base.log"; exit 1; \
	  fi; \
	done
