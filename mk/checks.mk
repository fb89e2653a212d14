# =============================================================================
# checks.mk   Scan shift, reset X check and target report
# =============================================================================

CHECKS_OUT     := $(BUILD)/checks
OPENROAD_CHECK := openroad -no_init -exit -threads 2

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest targets targets-selftest

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

SCAN_DB      ?= $(BUILD)/flow/3_place.odb
SCAN_CHAINS  ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_OUT)/scan_netlist.v

$(CHECKS_OUT)/scan_netlist.v: $(SCAN_DB)
	@mkdir -p $(@D)
	CHECKS_DB=$(SCAN_DB) CHECKS_NETLIST=$@.tmp $(OPENROAD_CHECK) scripts/write_netlist.tcl > $(CHECKS_OUT)/write_netlist.log
	mv $@.tmp $@

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_OUT)/scan_shift

# The scan input of the last flop of chain 5 is left open in a copy of the
# netlist. Chain 5 alone must fail.
SCAN_SELFTEST := $(CHECKS_OUT)/scan_shift_selftest

scan-shift-selftest: $(SCAN_NETLIST)
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)
	last=$$(awk '$$1 == 5 { print $$6 }' $(SCAN_CHAINS) | tr -d '\\'); \
	  test -n "$$last" && \
	  awk -v name="$$last" 'index($$0, "\\" name " ") { cut = 1 } cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); cut = 0; done = 1 } { print } END { exit !done }' \
	    $(SCAN_NETLIST) > $(SCAN_SELFTEST)/cut.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_SELFTEST)/cut.v
	! python3 scripts/scan_shift.py $(SCAN_SELFTEST)/cut.v --chains $(SCAN_CHAINS) --work $(SCAN_SELFTEST)/work \
	  > $(SCAN_SELFTEST)/cut.txt 2>&1
	cat $(SCAN_SELFTEST)/cut.txt
	grep -q '^FAIL  chain  5 ' $(SCAN_SELFTEST)/cut.txt
	test $$(grep -c '^PASS  chain ' $(SCAN_SELFTEST)/cut.txt) -eq 15

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

XCHECK_NETLIST ?= $(BUILD)/flow/1_synth.v

xcheck:
	python3 scripts/xcheck.py $(XCHECK_NETLIST) --work $(CHECKS_OUT)/xcheck

# The first flop of the rst_n synchroniser in clk loses its D connection in a
# copy of the netlist, so the core reset never resolves. The copy into
# ring_clk is left alone, since an idle ring node does not show it.
XCHECK_SELFTEST := $(CHECKS_OUT)/xcheck_selftest

xcheck-selftest:
	rm -rf $(XCHECK_SELFTEST)
	mkdir -p $(XCHECK_SELFTEST)
	awk '/_ASAP7_75t_[A-Z]+ +\\u_core_reset_sync\.meta/ { cut = 1 } cut && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D()"); cut = 0; done++ } { print } END { exit done != 1 }' \
	  $(XCHECK_NETLIST) > $(XCHECK_SELFTEST)/no_reset.v
	! python3 scripts/xcheck.py $(XCHECK_SELFTEST)/no_reset.v --work $(XCHECK_SELFTEST)/work > $(XCHECK_SELFTEST)/no_reset.txt 2>&1
	cat $(XCHECK_SELFTEST)/no_reset.txt
	grep -q 'XCHECK UNKNOWN' $(XCHECK_SELFTEST)/no_reset.txt
	grep -q '^FAIL  xcheck ' $(XCHECK_SELFTEST)/no_reset.txt

# -----------------------------------------------------------------------------
# Target report
# -----------------------------------------------------------------------------

TARGETS_DB ?= $(BUILD)/flow/3_place.odb
TARGETS    := openroad -python -exit -threads 2 scripts/targets.py

targets:
	$(TARGETS) $(TARGETS_DB) $(if $(STAGE),--stage $(STAGE)) $(if $(TARGETS_SPEF),--spef-dir $(TARGETS_SPEF))

# A copy of the database has every cell that has an SLVT twin swapped to it.
# slvt_share must pass on the original and fail on the copy, a pending row
# must turn that failure into PENDING, and the same row must fail the
# original, where the item passes.
TARGETS_SELFTEST := $(CHECKS_OUT)/targets_selftest

targets-selftest:
	rm -rf $(TARGETS_SELFTEST)
	mkdir -p $(TARGETS_SELFTEST)
	CHECKS_DB=$(TARGETS_DB) CHECKS_OUT_DB=$(TARGETS_SELFTEST)/slvt.odb \
	  $(OPENROAD_CHECK) scripts/swap_to_slvt.tcl > $(TARGETS_SELFTEST)/swap.log
	echo 'slvt_share  planted by targets-selftest' > $(TARGETS_SELFTEST)/pending
	touch $(TARGETS_SELFTEST)/empty
	-$(TARGETS) $(TARGETS_DB) --stage place --pending $(TARGETS_SELFTEST)/empty > $(TARGETS_SELFTEST)/good.txt 2>&1
	! $(TARGETS) $(TARGETS_SELFTEST)/slvt.odb --stage place --pending $(TARGETS_SELFTEST)/empty > $(TARGETS_SELFTEST)/bad.txt 2>&1
	! $(TARGETS) $(TARGETS_DB) --stage place --pending $(TARGETS_SELFTEST)/pending > $(TARGETS_SELFTEST)/good_pending.txt 2>&1
	-$(TARGETS) $(TARGETS_SELFTEST)/slvt.odb --stage place --pending $(TARGETS_SELFTEST)/pending > $(TARGETS_SELFTEST)/bad_pending.txt 2>&1
	grep '^PASS  *slvt_share '    $(TARGETS_SELFTEST)/good.txt
	grep '^FAIL  *slvt_share '    $(TARGETS_SELFTEST)/bad.txt
	grep '^FAIL  *slvt_share '    $(TARGETS_SELFTEST)/good_pending.txt
	grep '^PENDING  *slvt_share ' $(TARGETS_SELFTEST)/bad_pending.txt
