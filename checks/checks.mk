# Our own checks: scan shift through every chain, and unknown outputs after reset

.PHONY: check-scan check-xprop check-power

SIMULATION := checks/sim_common.sh checks/sim_cells.v

# The chains are flushed on the final database unless SCAN_STAGE names another stage.
SCAN_STAGE ?= final

check-scan: $(BUILD)/$(SCAN_STAGE).odb checks/scan_shift.sh checks/scan_shift.tcl checks/scan_shift_tb.v \
		$(SIMULATION)
	$(PIN) checks/scan_shift.sh $< $(BUILD)/scan_chains.txt $(BUILD)/checks/scan_$(SCAN_STAGE) \
		$(LOGS)/check_scan.log

check-xprop: $(BUILD)/synth.v $(RTL) checks/xprop.sh checks/xprop_tb.v $(SIMULATION)
	$(PIN) checks/xprop.sh $(RTL_DIR) $(BUILD)/synth.v $(BUILD)/checks/xprop $(LOGS)/check_xprop.log

# Logic power on the workload, from the power report of the level's last `signoff run` (its
# cells without the SRAMs). The plan limits speed grade 2's to 28.0 mW (Release 1.4: speed
# grade 2); the base's is only reported, so final-checks runs this for the grade alone.
LOGIC_POWER_LIMIT_MW_heq_sg2 := 28.0
LOGIC_POWER_LIMIT_MW := $(LOGIC_POWER_LIMIT_MW_$(LEVEL))

check-power: checks/logic_power.py
	@test -n "$(LOGIC_POWER_LIMIT_MW)" || { echo "check-power: no logic power limit for $(LEVEL)"; exit 1; }
	@mkdir -p $(LOGS)
	status=0; python3 checks/logic_power.py build/signoff/$(LEVEL)/power --limit-mw $(LOGIC_POWER_LIMIT_MW) \
		$(foreach macro,fakeram_256x128 fakeram_256x64,--macro $(macro)) > $(LOGS)/check_power.log 2>&1 || status=1; \
	cat $(LOGS)/check_power.log; exit $$status
