# =============================================================================
# open.mk   Bench runs that fail on the present RTL
# =============================================================================

OPEN_OUT  := $(BUILD)/open
OPEN_RTL  ?= rtl
OPEN_RUNS := victim

# The check that each open run must fail with
OPEN_victim := check 1 queue 71: fetch reads differ from the model

.PHONY: bench-open

# Each run here has a row in signoff/pending. It runs outside signoff,
# because a failing run there stops coverage and mutants from running at
# all. The target passes while every run fails with its own check, and
# fails once a run passes or ends in any other way, so that a fixed run is
# moved into design.json and its row removed.
bench-open:
	@mkdir -p $(OPEN_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -j $(CORES) --top-module txe_tb --Mdir $(OPEN_OUT)/obj -o bench -Itb -I$(OPEN_RTL) \
	  tests/models/*.v tests/models/icgx1.sv macros/fakeregfile_128x64.sv $(OPEN_RTL)/*.sv tb/*.sv \
	  > $(OPEN_OUT)/build.log 2>&1 || { tail -20 $(OPEN_OUT)/build.log; exit 1; }
	@$(foreach run,$(OPEN_RUNS),echo '$(OPEN_$(run))' > $(OPEN_OUT)/$(run).expect;)
	@status=0; \
	for run in $(OPEN_RUNS); do \
	  log=$(OPEN_OUT)/$$run.log; \
	  expect=$$(cat $(OPEN_OUT)/$$run.expect); \
	  timeout 300 $(OPEN_OUT)/obj/bench +test=$$run +period_ns=1.12 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "FAIL  $$run passes: move it into design.json and remove its row in signoff/pending"; status=1; \
	  elif test -n "$$expect" && grep -q '^BENCH FAIL' $$log && grep -qF "CHECK FAILED: $$expect" $$log; then \
	    echo "OPEN  $$run: $$expect (see $$log)"; \
	  else \
	    echo "FAIL  $$run did not end with its own check, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
