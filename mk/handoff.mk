# =============================================================================
# handoff.mk   Hand-off views and clock report of the block
# =============================================================================

HANDOFF_OUT        ?= $(BUILD)/handoff
HANDOFF_DB         ?= $(BUILD)/flow/6_final.odb
HANDOFF_GDS        ?= $(BUILD)/flow/6_final.gds
HANDOFF_PARASITICS ?= extracted
HANDOFF_RUN        ?=
HANDOFF_WORK       := $(HANDOFF_OUT)/work
HANDOFF_HELPER     := /opt/signoff/sdc.tcl
HANDOFF_THREADS    ?= 4
OPENROAD_HANDOFF   := openroad -no_init -exit -threads $(HANDOFF_THREADS)
PLATFORM_DIR       := $(FLOW_HOME)/platforms/asap7

HANDOFF_CORNERS    := slow typical fast
HANDOFF_MODES      := func shift
HANDOFF_LAYOUT     := $(HANDOFF_OUT)/txe.lef $(HANDOFF_OUT)/txe.v $(HANDOFF_OUT)/txe_pg.v
HANDOFF_SPEF       := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/txe_$(corner).spef)
HANDOFF_LIBS       := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/txe_$(corner).lib)
HANDOFF_MIN_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/txe_$(corner)_min.lib)
HANDOFF_SDC_COPIES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/txe_$(mode).sdc)
HANDOFF_SDC_FLAT   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/txe_$(mode)_standalone.sdc)
HANDOFF_SPEF_USED  := $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_SPEF))
HANDOFF_PAIRS      := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_BLOCKS     := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/check_$(pair).block.tsv)
HANDOFF_CHECKS     := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/check_$(pair).txt)
HANDOFF_MACRO_LEFS := $(foreach macro,fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64,\
                        $(PLATFORM_DIR)/lef/$(macro).lef)

HANDOFF_ENV        := HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) \
                      HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

.PHONY: handoff clock-report clock-levels clock-report-selftest FORCE

# An unrouted database (HANDOFF_PARASITICS=placement) gives the views that
# need no wires, with timing models from placement estimates.
ifeq ($(HANDOFF_PARASITICS),extracted)
handoff: $(HANDOFF_OUT)/txe.gds $(HANDOFF_SPEF)
else ifneq ($(HANDOFF_PARASITICS),placement)
$(error HANDOFF_PARASITICS is '$(HANDOFF_PARASITICS)', expected extracted or placement)
endif
handoff: $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) $(HANDOFF_SDC_COPIES) $(HANDOFF_SDC_FLAT) $(HANDOFF_OUT)/txe_ports.rpt \
         $(HANDOFF_OUT)/README

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

# As in flow.mk, a stamp holds the hashes of a view's inputs and changes only
# with them, and a missing input fails the view. The flow's results are not
# prerequisites, so the hand-off never starts the flow, which would rerun
# every stage after a change of RTL. Run make gds first.
$(HANDOFF_WORK)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(HANDOFF_SETTINGS)"; sha256sum $(HANDOFF_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_WORK)/layout.inputs:      HANDOFF_SETTINGS = $(shell openroad -version)
$(HANDOFF_WORK)/layout.inputs:      HANDOFF_INPUTS   = $(HANDOFF_DB) flow/scripts/handoff.tcl flow/scripts/handoff_corner.tcl

$(HANDOFF_WORK)/spef.inputs:        HANDOFF_SETTINGS = $(shell openroad -version)
$(HANDOFF_WORK)/spef.inputs:        HANDOFF_INPUTS   = $(HANDOFF_DB) flow/scripts/handoff_spef.tcl flow/scripts/handoff_annotation.tcl \
                                                       flow/scripts/handoff_corner.tcl $(PLATFORM_DIR)/rcx_patterns.rules

$(HANDOFF_WORK)/lib.inputs:         $(HANDOFF_SPEF_USED)
$(HANDOFF_WORK)/lib.inputs:         HANDOFF_SETTINGS = $(shell openroad -version) $(HANDOFF_PARASITICS)
$(HANDOFF_WORK)/lib.inputs:         HANDOFF_INPUTS   = $(HANDOFF_DB) $(HANDOFF_SPEF_USED) flow/sdc/txe_func.sdc $(HANDOFF_HELPER) \
                                                       flow/scripts/handoff_liberty.tcl flow/scripts/handoff_corner.tcl

$(HANDOFF_WORK)/sdc_func.inputs:    $(HANDOFF_SPEF_USED)
$(HANDOFF_WORK)/sdc_func.inputs:    HANDOFF_SETTINGS = $(shell openroad -version) $(HANDOFF_PARASITICS)
$(HANDOFF_WORK)/sdc_func.inputs:    HANDOFF_INPUTS   = $(HANDOFF_DB) $(HANDOFF_SPEF_USED) flow/sdc/txe_func.sdc $(HANDOFF_HELPER) \
                                                       flow/scripts/handoff_sdc.tcl flow/scripts/common.tcl flow/scripts/liberty.tcl

$(HANDOFF_WORK)/sdc_shift.inputs:   $(HANDOFF_SPEF_USED)
$(HANDOFF_WORK)/sdc_shift.inputs:   HANDOFF_SETTINGS = $(shell openroad -version) $(HANDOFF_PARASITICS)
$(HANDOFF_WORK)/sdc_shift.inputs:   HANDOFF_INPUTS   = $(HANDOFF_DB) $(HANDOFF_SPEF_USED) flow/sdc/txe_shift.sdc $(HANDOFF_HELPER) \
                                                       flow/scripts/handoff_sdc.tcl flow/scripts/common.tcl flow/scripts/liberty.tcl

$(HANDOFF_WORK)/block.inputs:       $(HANDOFF_SPEF_USED)
$(HANDOFF_WORK)/block.inputs:       HANDOFF_SETTINGS = $(shell openroad -version) $(HANDOFF_PARASITICS)
$(HANDOFF_WORK)/block.inputs:       HANDOFF_INPUTS   = $(HANDOFF_DB) $(HANDOFF_SPEF_USED) $(HANDOFF_HELPER) \
                                                       $(foreach mode,$(HANDOFF_MODES),flow/sdc/txe_$(mode).sdc) \
                                                       flow/scripts/handoff_check_block.tcl flow/scripts/handoff_corner.tcl

$(HANDOFF_WORK)/check.inputs:       $(HANDOFF_LIBS) $(HANDOFF_OUT)/txe.lef
$(HANDOFF_WORK)/check.inputs:       HANDOFF_SETTINGS = $(shell openroad -version)
$(HANDOFF_WORK)/check.inputs:       HANDOFF_INPUTS   = $(HANDOFF_LIBS) $(HANDOFF_MIN_LIBS) $(HANDOFF_OUT)/txe.lef \
                                                       flow/scripts/handoff_check_model.tcl

$(HANDOFF_WORK)/gds.inputs:         HANDOFF_SETTINGS = $(shell klayout -v)
$(HANDOFF_WORK)/gds.inputs:         HANDOFF_INPUTS   = $(HANDOFF_GDS) flow/scripts/handoff_gds.py $(HANDOFF_MACRO_LEFS) \
                                                       $(PLATFORM_DIR)/KLayout/asap7.lyt

$(HANDOFF_WORK)/readme.inputs:      HANDOFF_SETTINGS = $(HANDOFF_DB) $(HANDOFF_RUN) $(HANDOFF_PARASITICS)
$(HANDOFF_WORK)/readme.inputs:      HANDOFF_INPUTS   = mk/handoff.mk

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The flow's GDS leaves the macros empty, since the kit ships no layout of
# them. The hand-off copy takes each macro's LEF view.
$(HANDOFF_OUT)/txe.gds: $(HANDOFF_WORK)/gds.inputs
	rm -f $@ $@.tmp
	SECONDS=0; python3 flow/scripts/handoff_gds.py $(HANDOFF_GDS) $@.tmp --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(HANDOFF_MACRO_LEFS) > $(HANDOFF_WORK)/gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/gds.log; exit 1; }; \
	  echo "txe.gds: $$SECONDS s"
	mv $@.tmp $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_WORK)/layout.inputs
	rm -f $(HANDOFF_LAYOUT)
	SECONDS=0; $(HANDOFF_ENV) $(OPENROAD_HANDOFF) flow/scripts/handoff.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }; echo "abstract and netlists: $$SECONDS s"
	test -s $(HANDOFF_OUT)/txe.lef && test -s $(HANDOFF_OUT)/txe.v && test -s $(HANDOFF_OUT)/txe_pg.v
	for net in VDD VSS; do \
	  awk -v net=$$net '$$1 == "PIN" && $$2 == net { pin = 1 } pin && $$1 == "LAYER" && $$2 == "M9" { found = 1 } \
	    $$1 == "END" && $$2 == net { pin = 0 } END { exit !found }' $(HANDOFF_OUT)/txe.lef \
	  || { echo "txe.lef: no M9 shape on the $$net pin"; exit 1; }; done

# -----------------------------------------------------------------------------
# Parasitics and timing models
# -----------------------------------------------------------------------------

# The three copies are equal, so the annotation is checked on one.
$(HANDOFF_SPEF) &: $(HANDOFF_WORK)/spef.inputs
	rm -f $(HANDOFF_SPEF)
	SECONDS=0; $(HANDOFF_ENV) $(OPENROAD_HANDOFF) flow/scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }; echo "extraction: $$SECONDS s"
	cmp $(HANDOFF_OUT)/txe_slow.spef $(HANDOFF_OUT)/txe_typical.spef
	cmp $(HANDOFF_OUT)/txe_slow.spef $(HANDOFF_OUT)/txe_fast.spef
	SECONDS=0; $(HANDOFF_ENV) HANDOFF_SPEF_FILE=$(HANDOFF_OUT)/txe_slow.spef $(OPENROAD_HANDOFF) flow/scripts/handoff_annotation.tcl \
	  > $(HANDOFF_WORK)/annotation.log 2>&1 || { rm -f $(HANDOFF_SPEF); grep -v '^ ' $(HANDOFF_WORK)/annotation.log | tail -5; exit 1; }; \
	  echo "annotation: $$SECONDS s"

# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives the fast view the slow clock-to-output.
# The input slews come from the flat session of func at the same corner.
$(HANDOFF_LIBS): $(HANDOFF_OUT)/txe_%.lib: $(HANDOFF_WORK)/lib.inputs $(HANDOFF_WORK)/check_func_%.block.tsv
	rm -f $@
	SECONDS=0; $(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=flow/sdc/txe_func.sdc $(OPENROAD_HANDOFF) flow/scripts/handoff_liberty.tcl \
	  > $(HANDOFF_WORK)/lib_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }; echo "$(@F): $$SECONDS s"
	test -s $@ && test -s $(HANDOFF_OUT)/txe_$*_min.lib

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

$(HANDOFF_SDC_COPIES): $(HANDOFF_OUT)/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SDC_FLAT): $(HANDOFF_OUT)/txe_%_standalone.sdc: $(HANDOFF_WORK)/sdc_%.inputs
	rm -f $@
	SECONDS=0; $(HANDOFF_ENV) HANDOFF_MODE=$* $(OPENROAD_HANDOFF) flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }; echo "$(@F): $$SECONDS s"
	grep -q -- '-reference_pin' $@

# -----------------------------------------------------------------------------
# Timing models against the block
# -----------------------------------------------------------------------------

# Each mode and corner is timed twice: flat, as sign-off times it, and as one
# model cell in a top with the same constraints. The port slacks must agree.
$(HANDOFF_BLOCKS): $(HANDOFF_WORK)/check_%.block.tsv: $(HANDOFF_WORK)/block.inputs
	rm -f $@
	SECONDS=0; $(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD_HANDOFF) flow/scripts/handoff_check_block.tcl > $(HANDOFF_WORK)/check_$*.block.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/check_$*.block.log; exit 1; }; echo "block $*: $$SECONDS s"
	test -s $@

# The comparisons run after every view is written, and their report fails
# the hand-off where a port disagrees. A failed report is kept as .failed,
# so that make runs it again.
$(HANDOFF_CHECKS): $(HANDOFF_WORK)/check_%.txt: $(HANDOFF_WORK)/check_%.block.tsv $(HANDOFF_WORK)/check.inputs \
                   | $(HANDOFF_SDC_FLAT) $(HANDOFF_SDC_COPIES) $(HANDOFF_OUT)/README
	rm -f $@
	SECONDS=0; $(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD_HANDOFF) flow/scripts/handoff_check_model.tcl > $(HANDOFF_WORK)/check_$*.model.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/check_$*.model.log; exit 1; }; echo "model $*: $$SECONDS s"
	test -s $@

$(HANDOFF_OUT)/txe_ports.rpt: $(HANDOFF_CHECKS)
	rm -f $@ $@.failed
	cat $(HANDOFF_CHECKS) > $@.tmp
	if grep -q '^FAIL' $@.tmp; then mv $@.tmp $@.failed; grep '^FAIL  [a-z]* at ' $@.failed; exit 1; fi
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Notes
# -----------------------------------------------------------------------------

define HANDOFF_README
TXE hand-off views

The views were written from $(HANDOFF_DB)$(if $(HANDOFF_RUN), (run $(HANDOFF_RUN))) by make handoff.
$(if $(HANDOFF_SPEF_USED),Parasitics were extracted by OpenRCX with the platform's rcx_patterns.rules.,Parasitics were estimated from placement because the database is not routed. No GDS or SPEF was written.)

  txe.gds                     $(HANDOFF_GDS) with the macros' LEF views
  txe.lef                     abstract, every occupied layer blocked whole
  txe.v                       netlist without supplies and physical-only cells
  txe_pg.v                    netlist with supplies and every cell, for LVS
  txe_CORNER.spef             extracted parasitics, slow, typical and fast
  txe_CORNER.lib              timing model for max analysis, slow (SS),
                              typical (TT), fast (FF)
  txe_CORNER_min.lib          the same model for min analysis
  txe_func.sdc                copy of flow/sdc/txe_func.sdc
  txe_shift.sdc               copy of flow/sdc/txe_shift.sdc
  txe_MODE_standalone.sdc     the same constraints as written by write_sdc
  txe_ports.rpt               port slack of the block and of the model, and
                              the reference clock arrivals, by mode and corner

The kit ships no layout of the macros. In txe.gds each macro cell holds its
LEF view: the outline on 235/0, the pins on the metal (for example 40/0) and
its pin purpose (40/251) with labels (40/2), and the obstructions on
datatype 3 of each metal. The flow's GDS, which sign-off reads, leaves these
cells empty.

The kit ships one set of extraction rules, so the three SPEF files hold the
same extraction. The macros have a typical view only, which every corner
uses. A macro output bit that the logic never reads has no wire, and its net
is written as an empty D_NET, so every driver is annotated.

The SDC copies cannot be read alone. Each sources /opt/signoff/sdc.tcl,
whose at_mean_arrival sets every port budget against the mean clock arrival
at the registers, and read_sdc stops at that line where the file is
missing. They also need the ASAP7 Liberty and the macro views loaded (the
port driver and the macro derates name kit cells), the parasitics read
before the SDC, and ::clock_tree_built set to 1 for propagated clocks and a
reference pin on every port budget. Without the flag the budgets count from
the ideal clock edge.

The standalone SDC files were written in a session with the slow and fast
corners, these parasitics and ::clock_tree_built at 1. Every at_mean_arrival
is resolved there into an explicit -reference_pin, so they need no other
file, and they hold for this database only.

The timing models were written by write_timing_model from a copy of
txe_func.sdc without set_driving_cell and set_load, one corner to a session,
with propagated clocks and the port driver's slew at every input. Read each
corner's pair with read_liberty -max and -min. Every arc counts from the
clk or ring_clk pin of the block. write_timing_model leaves the SDC's
derates out, so the setup and hold values of each input were set again from
the session's derated slack, and they must not be derated at the top. The
delays are underated, and the top's derates apply to them as to any cell.
The min library moves each output arc to the earliest clock to output.

A budget of the specification counts from the clock at the block's
registers, so at the top an input delay is the budget plus the reference
arrival of txe_ports.rpt, and an output delay is the budget minus it, with
the latest arrival for -max and the earliest for -min. The bound that
set_max_delay -ignore_clock_latency puts on rst_n and ring_rst_n is not in
the models, which hold a plain setup check for each.

txe_ports.rpt compares, for each mode and corner, the worst setup and hold
slack of every port in two sessions: the flat block with its extracted
parasitics and the committed SDC of the mode, and a top that holds the model
alone with that SDC's budgets, drivers, loads and derates. Each slack must
agree within 10 ps.
endef

$(HANDOFF_OUT)/README: $(HANDOFF_WORK)/readme.inputs
	$(file >$@,$(HANDOFF_README))

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

CLOCK_DB       ?= $(HANDOFF_DB)
CLOCK_JOBS     ?= 4
CLOCK_REPORT   := python3 scripts/clock_report.py
CLOCK_SELFTEST := $(HANDOFF_WORK)/clock_selftest

clock-report:
	$(CLOCK_REPORT) $(CLOCK_DB) --out $(HANDOFF_OUT)/txe_clock.rpt --jobs $(CLOCK_JOBS) \
	  --spef-dir $(HANDOFF_OUT) --spef-stamp $(HANDOFF_WORK)/spef.inputs

# Arrivals of the clk tree's buffers by level at SS, with the hand-off's
# extraction (scripts/clock_levels.py), a read-out for the layout records.
# CLOCK_LEVELS_SPEF=estimate reads a tree-stage database with the placement
# estimate.
CLOCK_LEVELS_SPEF ?= $(HANDOFF_OUT)/txe_slow.spef
CLOCK_LEVELS_OUT  ?= $(HANDOFF_OUT)/txe_clock_levels.rpt

clock-levels:
	openroad -python -exit -no_init -threads 2 scripts/clock_levels.py $(CLOCK_DB) $(CLOCK_LEVELS_SPEF) $(CLOCK_LEVELS_OUT)

# A copy of the database has the clock pin of its first macro disconnected.
# The report must pass on the original, fail on the copy with that pin named,
# and fail on a database that does not exist.
clock-report-selftest:
	rm -rf $(CLOCK_SELFTEST)
	mkdir -p $(CLOCK_SELFTEST)
	HANDOFF_DB=$(CLOCK_DB) HANDOFF_CUT_DB=$(CLOCK_SELFTEST)/cut.odb \
	  $(OPENROAD_HANDOFF) flow/scripts/handoff_cut_clock.tcl > $(CLOCK_SELFTEST)/cut.log 2>&1
	sed -n 's/^handoff: disconnected //p' $(CLOCK_SELFTEST)/cut.log > $(CLOCK_SELFTEST)/pin
	test -s $(CLOCK_SELFTEST)/pin
	$(CLOCK_REPORT) $(CLOCK_DB) --corners slow --modes func --jobs 1 \
	  --out $(CLOCK_SELFTEST)/good.rpt > /dev/null
	! $(CLOCK_REPORT) $(CLOCK_SELFTEST)/cut.odb --corners slow --modes func --jobs 1 \
	  --out $(CLOCK_SELFTEST)/cut.rpt > /dev/null
	! $(CLOCK_REPORT) $(CLOCK_SELFTEST)/missing.odb --out $(CLOCK_SELFTEST)/missing.rpt \
	  > $(CLOCK_SELFTEST)/missing.txt 2>&1
	grep '^PASS  clock report' $(CLOCK_SELFTEST)/good.rpt
	grep -F "FAIL  $$(cat $(CLOCK_SELFTEST)/pin) is reached by no clock in func at slow" $(CLOCK_SELFTEST)/cut.rpt
	grep '^FAIL  database .* is missing' $(CLOCK_SELFTEST)/missing.txt
