# Speed grade 2: the block at 1.25 GHz, built by the same flow from its own sources and constraints

SG2 := build/heq_sg2
SG2_SRC := $(SG2)/src
SG2_LOGS := $(SG2)/logs
SG2_MAKE := $(MAKE) --no-print-directory LEVEL=heq_sg2

# The grade's own patch holds what its timing needs from the RTL. It writes the basis generators'
# sums flat (runs/release-1.4.rst), which adds no stage and changes no result.
SG2_PATCH := $(wildcard sg2/heq_sg2.patch)

.PHONY: sg2-src sg2-synth sg2-place sg2-check sg2-cts sg2 sg2-views sg2-pictures sg2-function sg2-early sg2-mutants \
	signoff-sg2

# Sources
# rtl/ and tb/ with the grade's patch, and a design file at the grade's periods
$(SG2)/src.sha: $(SG2_PATCH) $(sort $(wildcard rtl/*.v)) tb/heq_tb.sv design.json FORCE
	@mkdir -p $(@D) $(SG2_LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SG2)/design.json: $(SG2)/src.sha
	rm -rf $(SG2_SRC)
	mkdir -p $(SG2_SRC)
	cp -r rtl tb $(SG2_SRC)/
	$(if $(SG2_PATCH),patch -s -d $(SG2_SRC) -p1 --no-backup-if-mismatch < $(SG2_PATCH))
	sed -e 's#"rtl/#"$(SG2_SRC)/rtl/#' -e 's#"tb/#"$(SG2_SRC)/tb/#' \
		-e 's#"period_ns": 0.889#"period_ns": 0.800#' -e 's#"target_ns": 0.889#"target_ns": 0.800#' \
		-e 's#"period_ns": 1.778#"period_ns": 1.600#' -e 's#"target_ns": 1.778#"target_ns": 1.600#' \
		-e 's#constraints/heq_func.sdc#constraints/heq_sg2_func.sdc#' \
		-e 's#constraints/heq_shift.sdc#constraints/heq_sg2_shift.sdc#' design.json > $@
	grep -q '"period_ns": 0.800' $@ && grep -q '"period_ns": 1.600' $@

sg2-src: $(SG2)/design.json

# Flow
# The stages are the base's rules, run by make again with LEVEL=heq_sg2.
sg2-synth: $(SG2)/design.json
	$(SG2_MAKE) $(SG2)/synth.v

sg2-place: $(SG2)/design.json
	$(SG2_MAKE) $(SG2)/place.odb $(SG2)/reports/place.png

sg2-check: $(SG2)/design.json
	$(SG2_MAKE) check

sg2-cts: $(SG2)/design.json
	$(SG2_MAKE) $(SG2)/cts.odb

sg2: $(SG2)/design.json
	$(SG2_MAKE) $(SG2)/final.gds

sg2-views: $(SG2)/design.json
	$(SG2_MAKE) views

# The grade's placed layout (the trial's, which every placement since has repeated) and its routed
# layout, at 800 pixels wide
sg2-pictures: $(SG2)/design.json
	$(SG2_MAKE) $(SG2)/reports/place.png $(SG2)/reports/final.png
	convert $(SG2)/reports/place.png -resize 800x -colors 64 runs/sg2-trial.png
	convert $(SG2)/reports/final.png -resize 800x -colors 64 runs/sg2-final.png

# Function
# The grade is judged by the bench on its own design file, at its periods.
sg2-function: $(SG2)/design.json
	$(FUNCTION_PIN) signoff run signoff/heq_sg2.toml --only lock,design,bench --out build/signoff/sg2_function

# The grade's constraints against its limits, on its synthesized netlist, since CI places
# only the base. Synthesis runs on the function cores to keep it off the base's placement.
sg2-early: $(SG2)/design.json
	$(SG2_MAKE) CPUS=$(FUNCTION_CPUS) $(SG2)/synth.v
	$(FUNCTION_PIN) signoff run signoff/heq_sg2.toml --early $(SG2)/synth.v

# Coverage and mutants on the grade's sources take about 12 minutes, which CI has no room
# for, so they run in make signoff.
sg2-mutants: $(SG2)/design.json
	$(FUNCTION_PIN) signoff run signoff/heq_sg2.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/sg2_mutants

# Sign-off of the grade and our own checks on its database
signoff-sg2: $(SG2)/design.json
	$(SG2_MAKE) $(SG2)/final.gds views
	status=0; \
	$(PIN) signoff run signoff/heq_sg2.toml --record || status=1; \
	$(SG2_MAKE) final-checks || status=1; \
	exit $$status
