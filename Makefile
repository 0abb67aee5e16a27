# Pintlehook-HEQ implementation flow

# LEVEL=heq_sg2 builds speed grade 2 from its own sources, constraints and settings.
DESIGN := heq
LEVEL ?= heq
BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
LIB_CACHE := build/lib
PLATFORM := $(FLOW_HOME)/platforms/asap7

# Yosys, OpenROAD and the simulations run on cores 0-7 by default; CPUS= lifts the pinning.
CPUS ?= 0-7
THREADS ?= 8
PIN := $(if $(CPUS),taskset -c $(CPUS))
YOSYS := $(PIN) yosys -q
OPENROAD := $(PIN) openroad -no_init -exit
export BUILD_DIR := $(BUILD)
export LIB_CACHE
export THREADS

RTL_DIR := $(if $(filter heq,$(LEVEL)),rtl,$(BUILD)/src/rtl)
RTL := $(sort $(wildcard $(RTL_DIR)/*.v))
SDC := constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc
LEVEL_SETTINGS := $(filter-out flow/heq.tcl,flow/$(LEVEL).tcl)
export LEVEL RTL_DIR

# Libraries unpacked from the platform
ZIPPED := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF, \
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib.gz))))
LIBS := $(patsubst %.gz,$(LIB_CACHE)/%,$(notdir $(ZIPPED)))

.PHONY: all synth floorplan pdn scan slices place image picture picture-final check ci test final-checks signoff clean FORCE
.DELETE_ON_ERROR:

all: place image

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
slices: $(BUILD)/slices.odb
place: $(BUILD)/place.odb
image: $(REPORTS)/place.png

$(LIB_CACHE)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Content stamps
# A stage's stamp holds the checksums of its inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.sha: $(RTL) flow/synth.tcl flow/common.tcl $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/floorplan.sha: $(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/common.tcl $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/pdn.sha: $(BUILD)/floorplan.odb flow/pdn.tcl flow/common.tcl $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/scan.sha: $(BUILD)/pdn.odb flow/scan_swap.tcl flow/common.tcl $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/slices.sha: $(BUILD)/scan.odb flow/slice_place.tcl flow/common.tcl $(LEVEL_SETTINGS) FORCE
	$(stamp)
$(BUILD)/place.sha: $(BUILD)/slices.odb flow/place.tcl flow/scan_stitch.tcl flow/common.tcl $(SDC) $(LEVEL_SETTINGS) FORCE
	$(stamp)

# Stages
$(BUILD)/synth.v: $(BUILD)/synth.sha | $(LIBS)
	$(YOSYS) -l $(LOGS)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha | $(LIBS)
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.sha | $(LIBS)
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(BUILD)/scan.odb: $(BUILD)/scan.sha | $(LIBS)
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan_swap.tcl

$(BUILD)/slices.odb: $(BUILD)/slices.sha | $(LIBS)
	$(OPENROAD) -log $(LOGS)/slices.log flow/slice_place.tcl

$(BUILD)/place.odb: $(BUILD)/place.sha | $(LIBS)
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

$(REPORTS)/place.png: $(BUILD)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/image.log flow/image.tcl

$(REPORTS)/final.png: $(BUILD)/final.odb flow/image.tcl
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/image_final.log flow/image.tcl

# The committed pictures are the placed and the routed layout at 800 pixels wide.
picture: $(REPORTS)/place.png
	convert $< -resize 800x -colors 64 runs/place.png

picture-final: $(REPORTS)/final.png
	convert $< -resize 800x -colors 64 runs/final.png

# Checks on the placed database
# CHECK_STAGE names another database (for example cts) to hold to the same targets.
CHECK_STAGE ?= place
export CHECK_STAGE
check: $(BUILD)/$(CHECK_STAGE).odb
	MODE=func $(OPENROAD) -log $(LOGS)/check_func.log flow/check_design.tcl
	MODE=shift $(OPENROAD) -log $(LOGS)/check_shift.log flow/check_design.tcl
	$(OPENROAD) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl
	$(OPENROAD) -log $(LOGS)/check_slices.log flow/check_slices.tcl

ci: check image

# The test command of CI
# The model tests, the function sign-offs of the base and of speed grade 2 and the unit benches of
# the saturation flags read only the sources, so they run beside the flow, and the checks and the
# early sign-off of the placed database run side by side. The model and the function sign-offs are kept off the flow's
# cores, because the placer's result has changed when another job shared its cores.
# FUNCTION_CPUS= lifts that pinning.
FUNCTION_CPUS ?= 8-14
FUNCTION_PIN := $(if $(FUNCTION_CPUS),taskset -c $(FUNCTION_CPUS))

.PHONY: model-tests function-signoff flags-unit early-signoff

test:
	$(MAKE) --jobs=8 --keep-going --output-sync=target --no-print-directory \
		model-tests function-signoff flags-unit sg2-function sg2-early ci early-signoff

model-tests:
	$(FUNCTION_PIN) python3 model/tone_tests.py

function-signoff:
	$(FUNCTION_PIN) signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function

# The top level cannot make the combiner clamp, so the flags' unit bench runs on the combiner and
# the register block, and on faulty copies of the set term, each of which must fail. The clamp
# check does the same for the clamp over every difference that the combiner can form.
flags-unit: tb/flags_tb.sv tb/flags_unit.sh tb/set_term_faults.sh tb/clamp_check.sh tb/combiner_clamp_check.sv
	@mkdir -p build/unit
	$(FUNCTION_PIN) tb/set_term_faults.sh rtl build/unit/set_term_faults.log
	$(FUNCTION_PIN) tb/clamp_check.sh build/unit/clamp_check.log rtl

early-signoff: $(BUILD)/place.odb
	$(PIN) signoff run signoff/$(DESIGN).toml --early $<

include flow/backend.mk
include checks/checks.mk
include flow/sg2.mk

# Our own checks on a level's final database: the clock, scan, SLVT, slice and floorplan
# checks, the four-state simulation of the RTL and the synthesized netlist, and for a level
# with a logic power limit the logic power in its last sign-off run's power report. Every
# check runs even when one before it fails.
final-checks: $(BUILD)/final.odb $(BUILD)/synth.v
	status=0; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-xprop || status=1; \
	CHECK_STAGE=final $(OPENROAD) -log $(LOGS)/check_vt.log checks/vt_share.tcl || status=1; \
	CHECK_STAGE=final $(OPENROAD) -log $(LOGS)/check_slices_final.log flow/check_slices.tcl || status=1; \
	CHECK_STAGE=final $(OPENROAD) -log $(LOGS)/check_floorplan_final.log flow/check_floorplan.tcl || status=1; \
	$(if $(LOGIC_POWER_LIMIT_MW),$(MAKE) check-power || status=1;) \
	exit $$status

# Full sign-off from a clean checkout: every stage to GDS and the views, the signoff command,
# which records its figures in runs/signoff.csv, and our own checks, for the base on CPUS with
# THREADS and for speed grade 2 beside it on SG2_CPUS with SG2_THREADS. Each level repeats its
# results only at its own thread count. Detailed routes take turns (build/route.lock), since two
# at once would not fit in memory. The target fails if any level or check did.
SG2_CPUS ?= 8-14
SG2_THREADS ?= 7

.PHONY: libs signoff-base

libs: $(LIBS)

signoff-base: $(BUILD)/final.gds views
	status=0; \
	$(PIN) signoff run signoff/$(DESIGN).toml --record || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status

signoff: libs
	status=0; \
	$(MAKE) signoff-base & base=$$!; \
	$(MAKE) signoff-sg2 CPUS=$(SG2_CPUS) THREADS=$(SG2_THREADS) || status=1; \
	wait $$base || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
