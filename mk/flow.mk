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

.PHONY: synth floorplan gpl place cts grt drt route-leaves route-repair route-vt route-slew route-vt-selftest route gds FORCE

synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
gpl:       $(FLOW_OUT)/3_gpl.odb
place:     $(FLOW_OUT)/3_place.odb
cts:       $(FLOW_OUT)/4_cts.odb
grt:       $(FLOW_OUT)/5_grt.odb
drt:       $(FLOW_OUT)/5_route.odb
route-leaves: $(FLOW_OUT)/5_leaves.odb
route-repair: $(FLOW_OUT)/5_repair.odb
route-vt:  $(FLOW_OUT)/5_vt.odb
route-slew: $(FLOW_OUT)/5_slew.odb
route:     $(FLOW_OUT)/6_final.odb
gds:       $(FLOW_OUT)/6_final.gds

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

$(FLOW_OUT)/cts.inputs:       $(FLOW_OUT)/3_place.odb
$(FLOW_OUT)/cts.inputs:       STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/cts.inputs:       STAGE_INPUTS   = $(FLOW_OUT)/3_place.odb flow/scripts/common.tcl flow/scripts/liberty.tcl \
                                               flow/sdc/txe_func.sdc flow/scripts/cts.tcl flow/scripts/clock_gates.tcl \
                                               flow/scripts/scan_stitch.tcl

$(FLOW_OUT)/grt.inputs:       $(FLOW_OUT)/4_cts.odb
$(FLOW_OUT)/grt.inputs:       STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/grt.inputs:       STAGE_INPUTS   = $(FLOW_OUT)/4_cts.odb flow/scripts/common.tcl flow/scripts/liberty.tcl \
                                               flow/sdc/txe_func.sdc flow/scripts/grt.tcl

$(FLOW_OUT)/route.inputs:     $(FLOW_OUT)/5_grt.odb
$(FLOW_OUT)/route.inputs:     STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/route.inputs:     STAGE_INPUTS   = $(FLOW_OUT)/5_grt.odb flow/scripts/common.tcl flow/scripts/liberty.tcl \
                                               flow/scripts/drt.tcl

$(FLOW_OUT)/leaves.inputs:    $(FLOW_OUT)/5_route.odb
$(FLOW_OUT)/leaves.inputs:    STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/leaves.inputs:    STAGE_INPUTS   = $(FLOW_OUT)/5_route.odb flow/scripts/common.tcl flow/scripts/liberty.tcl \
                                               flow/sdc/txe_func.sdc flow/scripts/route_eco.tcl flow/scripts/route_leaves.tcl \
                                               flow/scripts/clock_leaves.tcl

$(FLOW_OUT)/repair.inputs:    $(FLOW_OUT)/5_leaves.odb
$(FLOW_OUT)/repair.inputs:    STAGE_SETTINGS = $(shell openroad -version) REPAIR_ROUTE=$(REPAIR_ROUTE)
$(FLOW_OUT)/repair.inputs:    STAGE_INPUTS   = $(FLOW_OUT)/5_leaves.odb flow/scripts/common.tcl flow/scripts/liberty.tcl \
                                               flow/sdc/txe_func.sdc flow/scripts/route_eco.tcl flow/scripts/route_repair.tcl

$(FLOW_OUT)/vt.inputs:        $(FLOW_OUT)/5_repair.odb
$(FLOW_OUT)/vt.inputs:        STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/vt.inputs:        STAGE_INPUTS   = $(FLOW_OUT)/5_repair.odb flow/scripts/common.tcl flow/scripts/liberty.tcl \
                                               flow/sdc/txe_func.sdc flow/scripts/route_eco.tcl flow/scripts/route_vt.tcl \
                                               flow/scripts/route_vt_apply.tcl

$(FLOW_OUT)/slew.inputs:      $(FLOW_OUT)/5_vt.odb
$(FLOW_OUT)/slew.inputs:      STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/slew.inputs:      STAGE_INPUTS   = $(FLOW_OUT)/5_vt.odb flow/scripts/common.tcl flow/scripts/liberty.tcl \
                                               flow/sdc/txe_func.sdc flow/scripts/route_eco.tcl flow/scripts/route_extract.tcl \
                                               flow/scripts/route_slew.tcl

$(FLOW_OUT)/fill.inputs:      $(FLOW_OUT)/5_slew.odb
$(FLOW_OUT)/fill.inputs:      STAGE_SETTINGS = $(shell openroad -version)
$(FLOW_OUT)/fill.inputs:      STAGE_INPUTS   = $(FLOW_OUT)/5_slew.odb flow/scripts/common.tcl flow/scripts/liberty.tcl \
                                               flow/scripts/fill.tcl

$(FLOW_OUT)/gds.inputs:       $(FLOW_OUT)/6_final.odb
$(FLOW_OUT)/gds.inputs:       STAGE_SETTINGS = $(shell klayout -v)
$(FLOW_OUT)/gds.inputs:       STAGE_INPUTS   = $(FLOW_OUT)/6_final.def flow/config.mk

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

# -----------------------------------------------------------------------------
# Clock trees, routing and GDS
# -----------------------------------------------------------------------------

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/cts.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; $(OPENROAD) -threads 8 flow/scripts/cts.tcl 2>&1 | tee $(FLOW_LOGS)/4_cts.log
	test -s $@

$(FLOW_OUT)/5_grt.odb: $(FLOW_OUT)/grt.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; $(OPENROAD) -threads 8 flow/scripts/grt.tcl 2>&1 | tee $(FLOW_LOGS)/5_grt.log
	test -s $@

# Detailed routing runs alone. Pass 8 routed on 10 threads at a peak of
# 26.4 GB (R14) and 31.4 GB with the repair's route (E23), and a route
# repeats exactly only at the same thread count, so the default keeps 10.
ROUTE_THREADS ?= 10
# A route of the changed nets alone stopped on a kept net's pin without an
# access point (DRT-1231, run E18), so the whole block is routed again.
REPAIR_ROUTE  ?= full

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/route.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -threads $(ROUTE_THREADS) flow/scripts/drt.tcl 2>&1 | tee $(FLOW_LOGS)/5_route.log
	test -s $@

# Clock leaves slow at TT are split on the routed database, and the
# changed nets get global routes. The repair then runs in a session of its
# own on extracted parasitics, and the whole block is routed again in detail
# from its guides; REPAIR_ROUTE=changed routes only the nets that the repair
# changed, around the wires of the rest (runs/route_repair.rst, E18).
$(FLOW_OUT)/5_leaves.odb: $(FLOW_OUT)/leaves.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; FLOW_THREADS=4 $(OPENROAD) -threads 4 flow/scripts/route_leaves.tcl 2>&1 | tee $(FLOW_LOGS)/5_leaves.log
	test -s $@

$(FLOW_OUT)/5_repair.odb: $(FLOW_OUT)/repair.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; FLOW_THREADS=$(ROUTE_THREADS) REPAIR_ROUTE=$(REPAIR_ROUTE) $(OPENROAD) -threads $(ROUTE_THREADS) flow/scripts/route_repair.tcl 2>&1 | tee $(FLOW_LOGS)/5_repair.log
	test -s $@

# What setup and slew the repair leaves is closed by swapping cells to a
# faster threshold voltage, which keeps every pin and wire, so the routed
# database needs no new route (runs/route_repair.rst).
$(FLOW_OUT)/5_vt.odb: $(FLOW_OUT)/vt.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; FLOW_THREADS=4 $(OPENROAD) -threads 4 flow/scripts/route_vt.tcl 2>&1 | tee $(FLOW_LOGS)/5_vt.log
	test -s $@

# The wire check of route_vt_apply.tcl must fail once a net loses its wires:
# a fault planted after the swaps destroys the wires of one net, and the
# check must name one net and write no database.
VT_SELFTEST := $(BUILD)/checks/route_vt_selftest

route-vt-selftest:
	rm -rf $(VT_SELFTEST)
	mkdir -p $(VT_SELFTEST)
	test -s $(FLOW_OUT)/reports/5_vt_swaps.txt && test -s $(FLOW_OUT)/5_vt.spef
	! env VT_DB=$(FLOW_OUT)/5_repair.odb VT_SWAPS=$(FLOW_OUT)/reports/5_vt_swaps.txt VT_OUT=$(VT_SELFTEST)/cut.odb \
	  VT_SPEF=$(FLOW_OUT)/5_vt.spef VT_FIGURES=$(VT_SELFTEST)/figures.txt FLOW_BUILD_DIR=$(VT_SELFTEST) VT_SELFTEST_CUT=1 \
	  $(OPENROAD) -threads 1 flow/scripts/route_vt_apply.tcl > $(VT_SELFTEST)/cut.log 2>&1
	grep -q 'the swaps changed the wires of 1 nets' $(VT_SELFTEST)/cut.log
	test ! -e $(VT_SELFTEST)/cut.odb
	@echo "route-vt-selftest: the wire check fails on the planted fault"

# A pin that the threshold-voltage swaps leave over its slew limit gets a
# buffer beside its net's driver, and only the split nets are routed again
# (flow/scripts/route_slew.tcl). With no such pin, 5_vt.odb is copied.
$(FLOW_OUT)/5_slew.odb: $(FLOW_OUT)/slew.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -threads $(ROUTE_THREADS) flow/scripts/route_slew.tcl 2>&1 | tee $(FLOW_LOGS)/5_slew.log
	test -s $@

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/fill.inputs
	@mkdir -p $(FLOW_LOGS)
	rm -f $@ $(FLOW_OUT)/6_final.def
	set -o pipefail; $(OPENROAD) -threads 4 flow/scripts/fill.tcl 2>&1 | tee $(FLOW_LOGS)/6_fill.log
	test -s $@ && test -s $(FLOW_OUT)/6_final.def

# The stream-out is the platform's own, run by the flow's make from its
# results folder, since the layer map finds the LEF views relative to the
# DEF. The register files ship no layout, so their cells stay empty.
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/gds.inputs
	@mkdir -p $(FLOW_LOGS) $(ORFS_RESULTS)
	rm -f $@ $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	cp $(FLOW_OUT)/6_final.def $(ORFS_RESULTS)/6_final.def
	set -o pipefail; $(ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds 2>&1 | tee $(FLOW_LOGS)/6_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@
