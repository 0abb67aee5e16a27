# Our own checks: scan shift through every chain, and unknown outputs after reset

.PHONY: check-scan check-xprop

SIMULATION := checks/sim_common.sh checks/sim_cells.v

# The chains are flushed on the final database unless SCAN_STAGE names another stage.
SCAN_STAGE ?= final

check-scan: $(BUILD)/$(SCAN_STAGE).odb checks/scan_shift.sh checks/scan_shift.tcl checks/scan_shift_tb.v \
		$(SIMULATION)
	$(PIN) checks/scan_shift.sh $< $(BUILD)/scan_chains.txt $(BUILD)/checks/scan_$(SCAN_STAGE) \
		$(LOGS)/check_scan.log

check-xprop: $(BUILD)/synth.v $(RTL) checks/xprop.sh checks/xprop_tb.v $(SIMULATION)
	$(PIN) checks/xprop.sh $(RTL_DIR) $(BUILD)/synth.v $(BUILD)/checks/xprop $(LOGS)/check_xprop.log
