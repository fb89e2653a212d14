# =============================================================================
# flow.mk   Synthesis, floorplan and placement stages
# =============================================================================

FLOW_OUT      := build/flow
FLOW_LOGS     := $(FLOW_OUT)/logs
ORFS_RESULTS  := $(FLOW_OUT)/orfs/results/asap7/txe/base
ORFS_REPORTS  := $(FLOW_OUT)/orfs/reports/asap7/txe/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is added because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS          := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=2 \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)"
OPENROAD      := openroad -no_init -exit

.PHONY: synth floorplan gpl place FORCE

synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
gpl:       $(FLOW_OUT)/3_gpl.odb
place:     $(FLOW_OUT)/3_place.odb

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

# Each stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on a change of content and never on a newer
# file time alone. A missing input makes sha256sum, and so the stage, fail.
$(FLOW_OUT)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAGE_SETTINGS)"; sha256sum $(STAGE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/synth.inputs:     STAGE_INPUTS   = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/sdc/txe_func.sdc
$(FLOW_OUT)/synth.inputs:     STAGE_SETTINGS = $(FLOW_DONT_USE) $(shell yosys -V)

$(FLOW_OUT)/floorplan.inputs: $(FLOW_OUT)/1_synth.v
$(FLOW_OUT)/floorplan.inputs: STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/floorplan.inputs: STAGE_INPUTS   = $(FLOW_OUT)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/liberty.tcl \
                                               flow/scripts/pins.tcl flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl

$(FLOW_OUT)/place.inputs:     $(FLOW_OUT)/2_floorplan.odb
$(FLOW_OUT)/place.inputs:     STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/place.inputs:     STAGE_INPUTS   = $(FLOW_OUT)/2_floorplan.odb flow/scripts/common.tcl flow/scripts/liberty.tcl flow/sdc/txe_func.sdc \
                                               flow/scripts/place.tcl flow/scripts/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.inputs
	@mkdir -p $(FLOW_LOGS) $(FLOW_OUT)/reports
	$(ORFS) clean_synth
	set -o pipefail; $(ORFS) synth 2>&1 | tee $(FLOW_LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	cp flow/sdc/txe_func.sdc $(FLOW_OUT)/1_synth.sdc
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_OUT)/reports/1_synth_stat.txt
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; $(OPENROAD) -threads 4 flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log
	test -s $@

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The global placement alone is the end point of continuous integration.
$(FLOW_OUT)/3_gpl.odb: $(FLOW_OUT)/place.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; PLACE_UNTIL=gpl $(OPENROAD) -threads 8 flow/scripts/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_gpl.log
	test -s $@

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/place.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; $(OPENROAD) -threads 8 flow/scripts/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place.log
	test -s $@
