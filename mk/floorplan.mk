# =============================================================================
# floorplan.mk   Floorplan and scan checks, layout picture
# =============================================================================

FLOORPLAN_DB       ?= $(BUILD)/flow/3_gpl.odb
FLOORPLAN_CHAINS   ?= $(dir $(FLOORPLAN_DB))scan_chains.txt
FLOORPLAN_PNG      ?= $(BUILD)/floorplan/layout.png
FLOORPLAN_SELFTEST := $(BUILD)/floorplan/selftest
FLOORPLAN_CHECK    := openroad -python -exit scripts/check_floorplan.py
STACK_GAP_CHECK    := openroad -python -exit scripts/check_stack_gap.py

.PHONY: floorplan-check floorplan-check-selftest floorplan-png

floorplan-check:
	$(FLOORPLAN_CHECK) $(FLOORPLAN_DB) --chains $(FLOORPLAN_CHAINS)
	$(STACK_GAP_CHECK) $(FLOORPLAN_DB)

# -----------------------------------------------------------------------------
# Self-test on a damaged copy and on pending lists
# -----------------------------------------------------------------------------

# The placed design is written as a DEF, and a copy has the first
# fakeram7_256x256 moved 45 um east onto its partner. The check must pass the
# macro checks on the first and fail them, and the run, on the second. A
# pending row for an item that passes must fail the run. A row for the chain
# length must turn its FAIL into PENDING, or fail as stale where the chains
# already meet the target. A third copy has every macro above the core's
# south edge (y = 2.160 um) moved 0.096 um down, flush on the bank below, and
# the stack gap check must fail all five joints there.
FLOORPLAN_CASES := tests/cases/floorplan

floorplan-check-selftest:
	rm -rf $(FLOORPLAN_SELFTEST)
	mkdir -p $(FLOORPLAN_SELFTEST)
	echo 'read_db $(abspath $(FLOORPLAN_DB))'                  >  $(FLOORPLAN_SELFTEST)/write_def.tcl
	echo 'write_def $(abspath $(FLOORPLAN_SELFTEST))/good.def' >> $(FLOORPLAN_SELFTEST)/write_def.tcl
	openroad -no_init -exit $(FLOORPLAN_SELFTEST)/write_def.tcl > $(FLOORPLAN_SELFTEST)/write_def.log
	awk '!moved && $$3 == "fakeram7_256x256" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 45000; break }; moved = 1 } { print }' \
	  $(FLOORPLAN_SELFTEST)/good.def > $(FLOORPLAN_SELFTEST)/bad.def
	! cmp -s $(FLOORPLAN_SELFTEST)/good.def $(FLOORPLAN_SELFTEST)/bad.def

	-$(FLOORPLAN_CHECK) $(FLOORPLAN_SELFTEST)/good.def --chains $(FLOORPLAN_CHAINS) --pending /dev/null > $(FLOORPLAN_SELFTEST)/good.txt 2>&1
	! $(FLOORPLAN_CHECK) $(FLOORPLAN_SELFTEST)/bad.def --chains $(FLOORPLAN_CHAINS) --pending /dev/null > $(FLOORPLAN_SELFTEST)/bad.txt 2>&1
	grep '^PASS  macro_overlap' $(FLOORPLAN_SELFTEST)/good.txt
	grep '^PASS  macro_facing'  $(FLOORPLAN_SELFTEST)/good.txt
	grep '^FAIL  macro_overlap' $(FLOORPLAN_SELFTEST)/bad.txt
	grep '^FAIL  macro_facing'  $(FLOORPLAN_SELFTEST)/bad.txt

	! $(FLOORPLAN_CHECK) $(FLOORPLAN_SELFTEST)/good.def --chains $(FLOORPLAN_CHAINS) \
	  --pending $(FLOORPLAN_CASES)/pending_stale > $(FLOORPLAN_SELFTEST)/stale.txt 2>&1
	grep '^FAIL  macro_overlap .*pending list still holds a row' $(FLOORPLAN_SELFTEST)/stale.txt

	-$(FLOORPLAN_CHECK) $(FLOORPLAN_SELFTEST)/good.def --chains $(FLOORPLAN_CHAINS) \
	  --pending $(FLOORPLAN_CASES)/pending_scan > $(FLOORPLAN_SELFTEST)/scan.txt 2>&1
	if grep -q '^FAIL  scan_chain_length' $(FLOORPLAN_SELFTEST)/good.txt; then \
	  grep '^PENDING  scan_chain_length' $(FLOORPLAN_SELFTEST)/scan.txt; \
	else \
	  grep '^PASS  scan_chain_length' $(FLOORPLAN_SELFTEST)/good.txt && \
	  grep '^FAIL  scan_chain_length .*pending list still holds a row' $(FLOORPLAN_SELFTEST)/scan.txt; \
	fi

	$(STACK_GAP_CHECK) $(FLOORPLAN_SELFTEST)/good.def > $(FLOORPLAN_SELFTEST)/gap_good.txt 2>&1
	awk '$$3 ~ /^fake/ { for (i = 1; i < NF; i++) if ($$i == "(" && $$(i + 2) != 2160) { $$(i + 2) -= 96; break } } { print }' \
	  $(FLOORPLAN_SELFTEST)/good.def > $(FLOORPLAN_SELFTEST)/flush.def
	! $(STACK_GAP_CHECK) $(FLOORPLAN_SELFTEST)/flush.def > $(FLOORPLAN_SELFTEST)/gap_flush.txt 2>&1
	cat $(FLOORPLAN_SELFTEST)/gap_flush.txt
	test $$(grep -c '^FAIL  joint ' $(FLOORPLAN_SELFTEST)/gap_flush.txt) -eq 5

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

floorplan-png:
	mkdir -p $(dir $(FLOORPLAN_PNG))
	$(PYTHON_EXE) scripts/layout_png.py $(FLOORPLAN_DB) $(FLOORPLAN_PNG)
