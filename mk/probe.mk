# =============================================================================
# probe.mk   Held-run hit latency with the descriptor block still filling
# =============================================================================

PROBE_OUT     := $(BUILD)/probe
PROBE_DELAYS  ?= 100 0
PROBE_SEED    ?= 1
PROBE_JOBS    ?= 3
PROBE_TAGS    := 32
PROBE_PERIOD  := 1.12
PROBE_MACROS  := fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeram_256x64
PROBE_SOURCES := macros/fakeregfile_128x64.sv $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv))
PROBE_LOGS    := $(foreach delay,$(PROBE_DELAYS),$(PROBE_OUT)/readback_filling.$(delay).log)

.PHONY: probe

# Each delay runs to its end. The table is written in full, and the target
# fails afterwards if a run failed or left no figure.
probe:
	rm -f $(PROBE_OUT)/probe.txt
	$(MAKE) --no-print-directory -j $(PROBE_JOBS) $(PROBE_OUT)/probe.txt
	cat $(PROBE_OUT)/probe.txt
	! grep -E ' (FAIL|none)( |$$)' $(PROBE_OUT)/probe.txt

# -----------------------------------------------------------------------------
# Macro and clock gate models
# -----------------------------------------------------------------------------

# As for the rate benches, each RAM write replaces the old word, and the
# clock gate opens while the clock is low.
$(PROBE_OUT)/models.sv: $(foreach macro,$(PROBE_MACROS),$(FLOW_HOME)/platforms/asap7/verilog/$(macro).v) mk/probe.mk
	@mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $(filter %.v,$^) > $@.tmp
	test $$(grep -c '<= (wd_in);$$' $@.tmp) -eq $(words $(PROBE_MACROS))
	printf '%s\n' '`timescale 1ns/1ps' \
	  'module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
	  '  logic open_gate;' \
	  '  always_latch if (!CLK) open_gate = ENA | SE;' \
	  '  assign GCLK = CLK & open_gate;' \
	  'endmodule' >> $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

# The options are those of the rate benches.
$(PROBE_OUT)/obj/bench: $(PROBE_OUT)/models.sv $(PROBE_SOURCES)
	rm -rf $(PROBE_OUT)/obj
	mkdir -p $(PROBE_OUT)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTXE_READS_IN_FLIGHT=$(PROBE_TAGS) \
	  --Mdir $(PROBE_OUT)/obj --cc --main --exe --prefix Vbench --top-module txe_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
	  $(PROBE_OUT)/models.sv $(PROBE_SOURCES) > $(PROBE_OUT)/build.log 2>&1 \
	  || { tail -20 $(PROBE_OUT)/build.log; exit 1; }
	$(MAKE) -s -C $(PROBE_OUT)/obj -f Vbench.mk -j $(PROBE_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(PROBE_OUT)/compile.log 2>&1 || { tail -20 $(PROBE_OUT)/compile.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The log is written whatever the run gives, and the table judges it.
# PROBE_PLUSARGS adds options such as +trace to every run.
$(PROBE_OUT)/readback_filling.%.log: $(PROBE_OUT)/obj/bench
	-prlimit --fsize=50000000 --core=0 --stack=1000000000 $(PROBE_OUT)/obj/bench \
	  +verilator+seed+$(PROBE_SEED) +seed=$(PROBE_SEED) +test=readback_filling +fill_delay=$* \
	  $(PROBE_PLUSARGS) +period_ns=$(PROBE_PERIOD) > $@.tmp 2>&1
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# A run passes when it printed BENCH PASS and no BENCH FAIL. Its figure is
# the number of its first FIGURE line.
$(PROBE_OUT)/probe.txt: $(PROBE_LOGS)
	printf '%-8s %-22s %s\n' delay 'doorbell to command' result > $@.tmp
	for log in $^; do \
	  delay=$$(basename $$log .log); delay=$${delay##*.}; \
	  figure=$$(awk '/^FIGURE [a-z_]+ [0-9.]+$$/ { print $$3; exit }' $$log); \
	  result=FAIL; grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && result=PASS; \
	  printf '%-8s %-22s %s\n' $$delay $${figure:-none} $$result; \
	done >> $@.tmp
	test $$(awk 'NR > 1 && NF == 3' $@.tmp | wc -l) -eq $(words $(PROBE_LOGS))
	mv $@.tmp $@
