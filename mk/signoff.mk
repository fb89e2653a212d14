# =============================================================================
# signoff.mk   Full sign-off of the routed block
# =============================================================================

SIGNOFF_OUT    := $(BUILD)/signoff/full
FINAL_DB       := $(BUILD)/flow/6_final.odb
OWN_OUT        := $(BUILD)/signoff/own
SIGNOFF_STEPS  := signoff scan-shift xcheck floorplan targets handoff
SIGNOFF_STATUS := $(SIGNOFF_STEPS) clock-report

.PHONY: signoff signoff-command signoff-steps $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# The command and the own steps run side by side and each to its end, whatever
# the others give, and the target fails at the end if any of them failed or
# left no status. The command exits 0 on SIGNOFF OPEN, where every failure is
# on the pending list. Each step's output goes to a file of its own in
# $(OWN_OUT). SIGNOFF_FLAGS passes options such as --record to the command.
signoff: gds
	@rm -rf $(OWN_OUT)/status
	@mkdir -p $(OWN_OUT)/status
	$(MAKE) --no-print-directory $(OWN_OUT)/final_netlist.v
	-$(MAKE) --no-print-directory -j $(words $(SIGNOFF_STEPS)) signoff-steps
	@cat $(OWN_OUT)/status/*
	@for step in $(SIGNOFF_STATUS); do test -f $(OWN_OUT)/status/$$step || { echo "$$step left no status"; exit 1; }; done
	@! awk '$$2 != 0 { bad = 1 } END { exit !bad }' $(OWN_OUT)/status/*

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff-step-signoff:
	-$(MAKE) --no-print-directory signoff-command > $(OWN_OUT)/signoff.txt 2>&1; \
	  echo "signoff      $$?" > $(OWN_OUT)/status/signoff

signoff-step-scan-shift:
	-$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB) SCAN_NETLIST=$(OWN_OUT)/final_netlist.v \
	  > $(OWN_OUT)/scan_shift.txt 2>&1; echo "scan-shift   $$?" > $(OWN_OUT)/status/scan-shift

signoff-step-xcheck:
	-$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(OWN_OUT)/final_netlist.v \
	  > $(OWN_OUT)/xcheck.txt 2>&1; echo "xcheck       $$?" > $(OWN_OUT)/status/xcheck

signoff-step-floorplan:
	-$(MAKE) --no-print-directory targets TARGETS_DB=$(BUILD)/flow/2_floorplan.odb STAGE=floorplan \
	  > $(OWN_OUT)/targets_floorplan.txt 2>&1; echo "floorplan    $$?" > $(OWN_OUT)/status/floorplan

# The final database is judged with the parasitics that the hand-off
# extracts, so this step waits for it.
signoff-step-targets: signoff-step-handoff
	-$(MAKE) --no-print-directory targets TARGETS_DB=$(FINAL_DB) STAGE=final TARGETS_SPEF=$(HANDOFF_OUT) \
	  > $(OWN_OUT)/targets.txt 2>&1; echo "targets      $$?" > $(OWN_OUT)/status/targets

# The clock report reads the parasitics that the hand-off extracts.
signoff-step-handoff:
	-$(MAKE) --no-print-directory handoff > $(OWN_OUT)/handoff.txt 2>&1; \
	  echo "handoff      $$?" > $(OWN_OUT)/status/handoff
	-$(MAKE) --no-print-directory clock-report > $(OWN_OUT)/clock_report.txt 2>&1; \
	  echo "clock-report $$?" > $(OWN_OUT)/status/clock-report

signoff-command:
	$(SIGNOFF) -j $(CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

$(OWN_OUT)/final_netlist.v: $(FINAL_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECKS_DB=$(FINAL_DB) CHECKS_NETLIST=$@.tmp $(OPENROAD_CHECK) scripts/write_netlist.tcl > $(OWN_OUT)/write_netlist.log
	mv $@.tmp $@
