# Clock trees, routing, ECO, finish and hand-off views

VIEWS_DIR := $(BUILD)/views
VIEWS := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
	$(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
	$(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN)_slice_map.txt $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt

.PHONY: cts route eco vt-swap finish views check-clocks

READBACK := $(REPORTS)/views_readback.txt
PYTHON_EXE ?= python3

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
vt-swap: $(BUILD)/vt_swap.txt
finish: $(BUILD)/final.gds
views: $(VIEWS) $(BUILD)/views_readback.ok

# Content stamps
$(BUILD)/cts.sha: $(BUILD)/place.odb flow/cts.tcl flow/spare_cells.tcl flow/scan_restitch.tcl flow/scan_ports.tcl flow/common.tcl $(SDC) $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/route.sha: $(BUILD)/cts.odb flow/route.tcl flow/scan_ports.tcl flow/common.tcl $(SDC) $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/eco.sha: $(BUILD)/route.odb flow/eco.tcl flow/scan_ports.tcl flow/common.tcl $(SDC) $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/vt_swap.sha: $(BUILD)/eco.odb flow/vt_swap.tcl flow/scan_ports.tcl flow/common.tcl $(SDC) $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/final.sha: $(BUILD)/eco.odb $(BUILD)/vt_swap.txt flow/finish.tcl flow/common.tcl $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/views_readback.sha: $(VIEWS) flow/check_views.tcl flow/check_views_gds.py flow/common.tcl $(LEVEL_SETTINGS) FORCE
	$(stamp)

# Stages
# A detailed route takes about 23 GB, so the levels' routes take turns through one lock.
ROUTE_LOCK := build/route.lock

$(BUILD)/cts.odb: $(BUILD)/cts.sha
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl

$(BUILD)/route.odb: $(BUILD)/route.sha
	flock $(ROUTE_LOCK) $(OPENROAD) -log $(LOGS)/route.log flow/route.tcl

$(BUILD)/eco.odb: $(BUILD)/eco.sha
	flock $(ROUTE_LOCK) $(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl

$(BUILD)/vt_swap.txt: $(BUILD)/vt_swap.sha
	$(OPENROAD) -log $(LOGS)/vt_swap.log flow/vt_swap.tcl

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds &: $(BUILD)/final.sha
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl

# Hand-off views
# Each corner's timing model is written in a session of its own, and the constraints of
# each mode are resolved against that corner's parasitics.
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(BUILD)/final.odb flow/views.tcl $(SDC)
	@mkdir -p $(VIEWS_DIR)
	VIEW=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: \
		$(BUILD)/final.odb $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef flow/views.tcl $(SDC)
	VIEW=func $(OPENROAD) -log $(LOGS)/views_func.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: \
		$(BUILD)/final.odb $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef flow/views.tcl $(SDC)
	VIEW=shift $(OPENROAD) -log $(LOGS)/views_shift.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_slice_map.txt: $(BUILD)/slice_map.txt
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_scan_chains.txt: $(BUILD)/scan_chains.txt
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Read-back of the views
# Every view is read again by the tool that consumes it, and each part runs even when one
# before it fails. The stamp file is written only when every view reads back.
$(BUILD)/views_readback.ok: $(BUILD)/views_readback.sha | $(LIBS)
	@rm -f $@ $(READBACK)
	status=0; \
	READBACK=abstract VIEWS_DIR=$(VIEWS_DIR) READBACK_REPORT=$(READBACK) \
		$(OPENROAD) -log $(LOGS)/views_readback_abstract.log flow/check_views.tcl || status=1; \
	READBACK=netlist VIEWS_DIR=$(VIEWS_DIR) READBACK_REPORT=$(READBACK) \
		$(OPENROAD) -log $(LOGS)/views_readback_netlist.log flow/check_views.tcl || status=1; \
	$(PIN) $(PYTHON_EXE) flow/check_views_gds.py $(VIEWS_DIR) $(READBACK) || status=1; \
	cat $(READBACK); \
	exit $$status
	touch $@

# Insertion delay and skew on the final layout, in both modes, and clock slew where the
# constraints limit it
check-clocks: $(BUILD)/final.odb
	CLOCK_MODE=func $(OPENROAD) -log $(LOGS)/check_clocks_func.log checks/clock_tree.tcl
	CLOCK_MODE=shift $(OPENROAD) -log $(LOGS)/check_clocks_shift.log checks/clock_tree.tcl
