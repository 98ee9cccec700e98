# Ercolano-CAX build: bench, model and the OpenROAD flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/ercolano/base
STAMPS := $(WORK)/stamps

# The platform overwrites DONT_USE_CELLS from the design's settings, so it goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS := design.json $(RTL) flow/config.mk flow/ercolano.sdc
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl
GLOBAL_INPUTS := flow/scan_stitch.tcl

PLACED_ODB := $(RESULTS)/3_place.odb
GLOBAL_ODB := $(RESULTS)/3_3_place_gp.odb

.PHONY: all synth floorplan global place ci-place early picture check-floorplan cases bench model ci \
	cts route gds views signoff clean-flow FORCE

all: place

# Stages redo themselves when the content of their inputs changes. Each stamp holds the hashes of a
# stage's inputs and is rewritten only when they differ, so file dates alone start nothing.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo "$(2)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),DONT_USE_CELLS=$(DONT_USE))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(STAMPS)/synth.sum $(FLOORPLAN_INPUTS))

$(STAMPS)/global.sum: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(STAMPS)/floorplan.sum $(GLOBAL_INPUTS))

$(STAMPS)/place.sum: $(STAMPS)/global.done FORCE
	$(call hash_inputs,$(STAMPS)/global.sum)

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# Floorplan: size, scan swap, macros, pins, taps, power grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	touch $@

# Global placement and scan stitching
$(STAMPS)/global.done: $(STAMPS)/global.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair, detailed placement, and timing repair on the legal placement, which later stages start from
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(PLACED_ODB)
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global: $(STAMPS)/global.done
place: $(STAMPS)/place.done

# What CI runs: the flow through global placement, then the constraint, macro and supply checks
ci-place: global
	CHECK_ODB=$(GLOBAL_ODB) CHECK_MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_func
	CHECK_ODB=$(GLOBAL_ODB) CHECK_MODE=shift $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift

# Sign-off's early checks on the placed database
EARLY_ODB ?= $(PLACED_ODB)
early:
	signoff run signoff/ercolano.toml --early $(EARLY_ODB) --out build/signoff-early

# Picture of the placed block for runs/
picture: place
	PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=runs/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl

CHECK_ODB ?= $(PLACED_ODB)
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/ercolano.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

model:
	bash model/murphi/run.sh

# Each part runs even when one before it failed, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in bench ci-place "early EARLY_ODB=$(GLOBAL_ODB)" "check-floorplan CHECK_ODB=$(GLOBAL_ODB)"; do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: make $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

cts route gds views signoff:
	@echo "make $@: this stage of the flow is not written yet"
	@exit 1

clean-flow:
	rm -rf $(WORK)
