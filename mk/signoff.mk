# =============================================================================
# signoff.mk   Full sign-off of the routed block
# =============================================================================

SIGNOFF_OUT := $(BUILD)/signoff/full
FINAL_DB    := $(BUILD)/flow/6_final.odb
OWN_OUT     := $(BUILD)/signoff/own

.PHONY: signoff signoff-command signoff-own

# The command and each own script run to the end whatever the others give,
# and the target fails at the end if any of them failed. The command exits
# 0 on SIGNOFF OPEN, where every failure is on the pending list.
signoff: gds
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/status.txt
	$(MAKE) --no-print-directory $(OWN_OUT)/final_netlist.v
	-$(MAKE) --no-print-directory signoff-command; echo "signoff      $$?" >> $(OWN_OUT)/status.txt
	-$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB) SCAN_NETLIST=$(OWN_OUT)/final_netlist.v \
	  2>&1 | tee $(OWN_OUT)/scan_shift.txt; echo "scan-shift   $${PIPESTATUS[0]}" >> $(OWN_OUT)/status.txt
	-$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(OWN_OUT)/final_netlist.v \
	  2>&1 | tee $(OWN_OUT)/xcheck.txt; echo "xcheck       $${PIPESTATUS[0]}" >> $(OWN_OUT)/status.txt
	-$(MAKE) --no-print-directory targets TARGETS_DB=$(BUILD)/flow/2_floorplan.odb STAGE=floorplan \
	  2>&1 | tee $(OWN_OUT)/targets_floorplan.txt; echo "floorplan    $${PIPESTATUS[0]}" >> $(OWN_OUT)/status.txt
	-$(MAKE) --no-print-directory targets TARGETS_DB=$(FINAL_DB) STAGE=final \
	  2>&1 | tee $(OWN_OUT)/targets.txt; echo "targets      $${PIPESTATUS[0]}" >> $(OWN_OUT)/status.txt
	-$(MAKE) --no-print-directory handoff \
	  2>&1 | tee $(OWN_OUT)/handoff.txt; echo "handoff      $${PIPESTATUS[0]}" >> $(OWN_OUT)/status.txt
	-$(MAKE) --no-print-directory clock-report \
	  2>&1 | tee $(OWN_OUT)/clock_report.txt; echo "clock-report $${PIPESTATUS[0]}" >> $(OWN_OUT)/status.txt
	@cat $(OWN_OUT)/status.txt
	@! awk '$$2 != 0 { bad = 1 } END { exit !bad }' $(OWN_OUT)/status.txt

signoff-command:
	$(SIGNOFF) -j $(CORES) --out $(SIGNOFF_OUT)

$(OWN_OUT)/final_netlist.v: $(FINAL_DB)
	@mkdir -p $(@D)
	CHECKS_DB=$(FINAL_DB) CHECKS_NETLIST=$@.tmp $(OPENROAD_CHECK) scripts/write_netlist.tcl > $(OWN_OUT)/write_netlist.log
	mv $@.tmp $@
