# =============================================================================
# Makefile   TXE build, test, flow and sign-off entry points
# =============================================================================

SHELL    := /bin/bash
BUILD    := build
SIGNOFF  := signoff run signoff/txe.toml
CORES    ?= 8

.PHONY: all test ci model signoff clean
all: test

include $(wildcard mk/*.mk)

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

.PHONY: bench model-test
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CORES) --out $(BUILD)/signoff/bench

model-test:
	python3 -m pytest -q model

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test: model-test bench ci-flow

clean:
	rm -rf $(BUILD)/*
