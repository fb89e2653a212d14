# =============================================================================
# ci.mk   Flow stages and early sign-off for continuous integration
# =============================================================================

CI_FLOW_DB := $(BUILD)/flow/3_gpl.odb

.PHONY: ci-flow

# The flow up to global placement took about 30 minutes on 8 threads, so
# the time-out of 45 minutes stops a hung stage while leaving room for the
# two checks that follow.
ci-flow:
	timeout 45m $(MAKE) --no-print-directory gpl
	signoff run signoff/txe.toml --early $(CI_FLOW_DB) --out $(BUILD)/signoff/early
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_DB=$(CI_FLOW_DB)
