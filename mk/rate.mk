# =============================================================================
# rate.mk   Packet rate at several fetch tag counts and seeds
# =============================================================================

RATE_OUT     := $(BUILD)/rate
RATE_TAGS    ?= 16 32 48
RATE_SEEDS   ?= 1 2 3 4 5 6 7 8
RATE_LONG    ?= rate rate_single
RATE_SHORT   ?= workload single
RATE_JOBS    ?= 4
RATE_PERIOD  := 1.12
RATE_MACROS  := fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeram_256x64
RATE_SOURCES := macros/fakeregfile_128x64.sv $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv))

# The long runs go at every tag count, the short runs of the signoff bench
# at 32 tags only.
RATE_LOGS := $(foreach tags,$(RATE_TAGS),$(foreach test,$(RATE_LONG),$(foreach seed,$(RATE_SEEDS),$(RATE_OUT)/$(tags)/$(test).$(seed).log))) \
             $(foreach test,$(RATE_SHORT),$(foreach seed,$(RATE_SEEDS),$(RATE_OUT)/32/$(test).$(seed).log))

.PHONY: rate

# Every run goes to its end whatever the others give. The table is written
# in full, and the target fails afterwards if a run failed or left no figure.
rate:
	rm -f $(RATE_OUT)/rate.txt
	$(MAKE) --no-print-directory -j $(RATE_JOBS) $(RATE_OUT)/rate.txt
	cat $(RATE_OUT)/rate.txt
	! grep -E ' (FAIL|none)( |$$)' $(RATE_OUT)/rate.txt

# -----------------------------------------------------------------------------
# Macro and clock gate models
# -----------------------------------------------------------------------------

# The kit's RAM models OR each write into the old word. The signoff bench
# writes the word plainly, and so do the copies here. The clock gate opens
# while the clock is low, as the kit's ICGx1 does.
$(RATE_OUT)/models.sv: $(foreach macro,$(RATE_MACROS),$(FLOW_HOME)/platforms/asap7/verilog/$(macro).v) mk/rate.mk
	@mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $(filter %.v,$^) > $@.tmp
	test $$(grep -c '<= (wd_in);$$' $@.tmp) -eq $(words $(RATE_MACROS))
	printf '%s\n' '`timescale 1ns/1ps' \
	  'module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
	  '  logic open_gate;' \
	  '  always_latch if (!CLK) open_gate = ENA | SE;' \
	  '  assign GCLK = CLK & open_gate;' \
	  'endmodule' >> $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Benches, one for each tag count
# -----------------------------------------------------------------------------

# The options are those of the signoff bench, with TXE_READS_IN_FLIGHT added.
$(RATE_OUT)/%/obj/bench: $(RATE_OUT)/models.sv $(RATE_SOURCES)
	rm -rf $(RATE_OUT)/$*/obj
	mkdir -p $(RATE_OUT)/$*
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTXE_READS_IN_FLIGHT=$* \
	  --Mdir $(RATE_OUT)/$*/obj --cc --main --exe --prefix Vbench --top-module txe_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
	  $(RATE_OUT)/models.sv $(RATE_SOURCES) > $(RATE_OUT)/$*/build.log 2>&1 \
	  || { tail -20 $(RATE_OUT)/$*/build.log; exit 1; }
	$(MAKE) -s -C $(RATE_OUT)/$*/obj -f Vbench.mk -j $(RATE_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(RATE_OUT)/$*/compile.log 2>&1 || { tail -20 $(RATE_OUT)/$*/compile.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

$(foreach tags,$(sort $(RATE_TAGS) 32),$(if $(filter $(RATE_OUT)/$(tags)/%,$(RATE_LOGS)), \
  $(eval $(filter $(RATE_OUT)/$(tags)/%,$(RATE_LOGS)): $(RATE_OUT)/$(tags)/obj/bench)))

# The log is written whatever the run gives, and the table judges it.
# RATE_PLUSARGS adds options such as +trace to every run.
$(RATE_OUT)/%.log:
	-prlimit --fsize=50000000 --core=0 --stack=1000000000 $(RATE_OUT)/$(*D)/obj/bench \
	  +verilator+seed+$(subst .,,$(suffix $(*F))) +seed=$(subst .,,$(suffix $(*F))) +test=$(basename $(*F)) \
	  $(RATE_PLUSARGS) +period_ns=$(RATE_PERIOD) > $@.tmp 2>&1
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# A run passes when it printed BENCH PASS and no BENCH FAIL. Its figure is
# the number of its first FIGURE line.
$(RATE_OUT)/rate.txt: $(RATE_LOGS)
	printf '%-6s %-12s %-6s %-16s %s\n' tags workload seed 'cycles a packet' result > $@.tmp
	for log in $^; do \
	  run=$${log#$(RATE_OUT)/}; tags=$${run%%/*}; run=$${run#*/}; \
	  figure=$$(awk '/^FIGURE [a-z_]+ [0-9.]+$$/ { print $$3; exit }' $$log); \
	  result=FAIL; grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && result=PASS; \
	  printf '%-6s %-12s %-6s %-16s %s\n' $$tags $${run%%.*} $$(basename $${run#*.} .log) $${figure:-none} $$result; \
	done >> $@.tmp
	echo >> $@.tmp
	printf '%-6s %-12s %-6s %-7s %-7s %s\n' tags workload runs min max mean >> $@.tmp
	awk 'NR > 1 && NF == 5 && $$4 != "none" { key = $$1 " " $$2; \
	       if (!(key in runs)) { order[++keys] = key; low[key] = $$4; high[key] = $$4 } \
	       runs[key]++; sum[key] += $$4; if ($$4 < low[key]) low[key] = $$4; if ($$4 > high[key]) high[key] = $$4 } \
	     END { for (i = 1; i <= keys; i++) { key = order[i]; split(key, part, " "); \
	       printf "%-6s %-12s %-6d %-7.3f %-7.3f %.3f\n", part[1], part[2], runs[key], low[key], high[key], sum[key] / runs[key] } }' \
	  $@.tmp > $@.summary
	cat $@.summary >> $@.tmp
	rm $@.summary
	test $$(awk 'NR > 1 && NF == 5' $@.tmp | wc -l) -eq $(words $(RATE_LOGS))
	mv $@.tmp $@
