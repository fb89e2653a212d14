# =============================================================================
# model.mk   Murphi protocol models and their broken variants
# =============================================================================

MODEL_OUT   := $(BUILD)/model
MODEL_LIMIT := 300
RUMUR       := rumur --threads 2 --value-type int32_t --deadlock-detection stuck
MODEL_CC    := cc -O2 -mcx16

# -----------------------------------------------------------------------------
# Broken variants and the property each must fail (underscore for space)
# -----------------------------------------------------------------------------

messages_VARIANTS := \
  BUG_NO_SIZE_RULE=known_index_never_passes_the_driver \
  BUG_NO_READBACK=no_lost_doorbell \
  BUG_NO_SLOT_INDEX=stale_descriptor_or_packet_out_of_order \
  BUG_NO_INVALIDATE=slot_invalidated_after_its_window \
  BUG_UNACKED_INDEX=no_lost_interrupt \
  BUG_READ_PAST_KNOWN=stale_avail_entry

pipeline_VARIANTS := \
  BUG_ONE_FORWARD=used_index_is_not_the_count_of_retired_elements \
  BUG_CAM_ONLY=MSI-X_ahead_of_its_used_index \
  BUG_TEST_UNACKED=MSI-X_ahead_of_its_used_index \
  BUG_NO_RETEST=every_acknowledged_index_is_tested \
  BUG_S_ON_MSIX=every_acknowledged_index_is_tested

slots_VARIANTS := \
  BUG_TAKE_QUIET=prefetched_block_read_again \
  BUG_NO_SPARE=deadlock

# -----------------------------------------------------------------------------
# Generate, compile and run one model: $(1) source, $(2) output stem
# -----------------------------------------------------------------------------

# The verifier exits 1 on a property failure, 124 on the time limit and
# with other codes on a crash, so the code is kept for the caller.
define model_run
$(RUMUR) --output $(2).c $(1) > $(2).rumur.log 2>&1 \
  && $(MODEL_CC) -o $(2) $(2).c -lpthread \
  && { timeout $(MODEL_LIMIT) $(2) > $(2).log 2>&1; echo $$? > $(2).rc; }
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: model model-messages model-pipeline model-slots
model: model-messages model-pipeline model-slots

model-messages model-pipeline model-slots: model-%: protocol/%.m
	@mkdir -p $(MODEL_OUT)
	$(call model_run,$<,$(MODEL_OUT)/$*)
	@rc=$$(cat $(MODEL_OUT)/$*.rc); \
	summary=$$(grep -h "states, .* rules fired" $(MODEL_OUT)/$*.log | tr -s ' \t' ' '); \
	if [ "$$rc" != 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	  echo "MODEL FAIL $* (exit $$rc), see $(MODEL_OUT)/$*.log"; exit 1; \
	fi; \
	echo "MODEL PASS $*:$$summary"
	@for variant in $($*_VARIANTS); do \
	  switch=$${variant%%=*}; \
	  expect=$$(echo "$${variant#*=}" | tr _ ' '); \
	  stem=$(MODEL_OUT)/$*-$$switch; \
	  sed "s/^\( *$$switch *\): false;/\1: true;/" $< > $$stem.m; \
	  grep -q "^ *$$switch *: true;" $$stem.m || { echo "MODEL FAIL $$switch is not a switch of $<"; exit 1; }; \
	  $(RUMUR) --output $$stem.c $$stem.m > $$stem.rumur.log 2>&1 \
	    && $(MODEL_CC) -o $$stem $$stem.c -lpthread \
	    || { echo "MODEL FAIL $$switch does not build"; exit 1; }; \
	  timeout $(MODEL_LIMIT) $$stem > $$stem.log 2>&1; rc=$$?; \
	  if [ $$rc != 1 ] || ! grep -A2 "error trace for" $$stem.log | grep -qF "$$expect"; then \
	    echo "MODEL FAIL $$switch (exit $$rc) did not fail '$$expect', see $$stem.log"; exit 1; \
	  fi; \
	  echo "MODEL EXPECTED FAIL $* $$switch: $$expect, $$(grep -c '^Rule' $$stem.log) steps"; \
	done
