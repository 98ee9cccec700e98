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
# Runs repeat exactly only at a fixed thread count: releases 1.0 and 1.1 and the compact part were built at 8.
THREADS ?= 8
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS := $(RTL) flow/config.mk flow/ercolano.sdc flow/repair.sdc
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl
GLOBAL_INPUTS := flow/scan_stitch.tcl flow/common.tcl
CTS_INPUTS := flow/cts.tcl flow/chain_east.tcl flow/cts_post.tcl flow/ercolano.sdc flow/repair.sdc
ROUTE_INPUTS := flow/route.tcl flow/route_post.tcl
ECO_INPUTS := flow/eco_spef.tcl flow/eco.tcl
VIEWS_INPUTS := flow/views.tcl flow/views_liberty.tcl flow/views_sdc.tcl flow/func.sdc flow/shift.sdc flow/ercolano.sdc \
	signoff/checks/corner_libs.tcl

PLACED_ODB := $(RESULTS)/3_place.odb
GLOBAL_ODB := $(RESULTS)/3_3_place_gp.odb
FINAL_ODB := $(RESULTS)/6_final.odb
VIEWS := $(CURDIR)/build/views

.PHONY: check-floorplan-bad ci-place-compact early-compact picture-compact ci-place-fast early-fast picture-fast
.PHONY: all synth floorplan global place ci-place early picture check-floorplan cases bench model ci \
	picture-routed picture-eco1 cts route eco eco1 gds views signoff own-checks clean-flow FORCE

all: place

# Stages redo themselves when the content of their inputs changes. Each stamp holds the hashes of a
# stage's inputs and is rewritten only when they differ, so file dates alone start nothing.
# Paths are hashed relative to the checkout, so that another checkout can share a build folder. CI checks
# the synthesis stamp from two makes at once, so each writes its own scratch file and replaces the stamp
# whole: with one shared scratch file, one make read the other's half-written copy as a change and ran
# synthesis a second time on top of the first.
define hash_inputs
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $(patsubst $(CURDIR)/%,%,$(1)) && echo "$(2)"; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# The bench's runs in design.json don't touch synthesis, so only its file list counts.
$(STAMPS)/synth.sum: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),DONT_USE_CELLS=$(DONT_USE) RTL=$(RTL))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(STAMPS)/synth.sum $(FLOORPLAN_INPUTS))

$(STAMPS)/global.sum: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(STAMPS)/floorplan.sum $(GLOBAL_INPUTS))

$(STAMPS)/place.sum: $(STAMPS)/global.done FORCE
	$(call hash_inputs,$(STAMPS)/global.sum)

$(STAMPS)/cts.sum: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(STAMPS)/place.sum $(CTS_INPUTS))

$(STAMPS)/route.sum: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(STAMPS)/cts.sum $(ROUTE_INPUTS))

$(STAMPS)/eco.sum: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(STAMPS)/route.sum $(ECO_INPUTS))

$(STAMPS)/gds.sum: $(STAMPS)/eco.done FORCE
	$(call hash_inputs,$(STAMPS)/eco.sum)

$(STAMPS)/views.sum: $(STAMPS)/gds.done FORCE
	$(call hash_inputs,$(STAMPS)/gds.sum $(VIEWS_INPUTS))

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

# Clock trees, SRAM clock buffers, gated branches balanced, then repair on the built tree
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# Global routing with repair, which stops short of detailed routing unless timing is nearly met, then
# detailed routing, antenna check and filler cells
$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb
	touch $@

# ECO on the routed database: slew, hold and setup that extracted timing still shows are repaired, and
# only the changed nets are routed again. With nothing to repair the database passes through.
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

# Final database, its SPEF and netlist, and the GDS streamed with the platform's layer map
$(STAMPS)/gds.done: $(STAMPS)/gds.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# Hand-off views from the routed database: early and late Liberty of each corner in a session of its
# own, the SDC of each mode, then LEF, netlist and chain pin order
VIEWS_THREADS ?= 4
VIEWS_RUN = VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(FINAL_ODB) VIEWS_SPEF=$(RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	ERCOLANO_ROOT=$(CURDIR) openroad -exit -no_init -threads $(VIEWS_THREADS)
$(STAMPS)/views.done: $(STAMPS)/views.sum
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
		VIEWS_CORNER=$$corner $(VIEWS_RUN) flow/views_liberty.tcl > $(VIEWS)/liberty_$$corner.log 2>&1 || \
			{ tail -20 $(VIEWS)/liberty_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		VIEWS_MODE=$$mode $(VIEWS_RUN) flow/views_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 || \
			{ tail -20 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done
	$(VIEWS_RUN) flow/views.tcl > $(VIEWS)/views.log 2>&1 || { tail -20 $(VIEWS)/views.log; exit 1; }
	cp $(RESULTS)/6_final.gds $(VIEWS)/ercolano.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/ercolano.spef
	touch $@

# Release 1.1: hold ECO on release 1.0's routed database, as a variant of its own that starts from a copy
# of 1.0's final database and parasitics. The final report, SPEF, netlist and GDS follow as for 1.0.
ECO1_RESULTS := $(WORK)/results/asap7/ercolano/eco1
ECO1_INPUTS := flow/eco1.tcl flow/func.sdc flow/eco1_shift.sdc flow/ercolano.sdc flow/eco1_scan_en.sdc flow/route.tcl
ORFS_ECO1 := $(ORFS) FLOW_VARIANT=eco1

$(STAMPS)/eco1.sum: $(STAMPS)/gds.done FORCE
	$(call hash_inputs,$(STAMPS)/gds.sum $(ECO1_INPUTS))

$(STAMPS)/eco1.done: $(STAMPS)/eco1.sum
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS)
	cp $(FINAL_ODB) $(ECO1_RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_final.spef $(ECO1_RESULTS)/6_0_start.spef
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ORFS_ECO1) do-6_final.sdc do-6_report
	$(ORFS_ECO1) do-gds
	touch $@

# Release 1.1: views of the ECO's routed database in build/views-eco1/, the functional ones as above and
# the scan shift ones beside them (ercolano_shift_SS_late.lib and so on), which carry the arcs of scan_in,
# scan_out and scan_en against the shift clocks. The ECO's results are hashed here, since this section
# knows the ECO stage by its stamp alone.
VIEWS_ECO1 := $(CURDIR)/build/views-eco1
VIEWS_ECO1_RESULTS := $(WORK)/results/asap7/ercolano/eco1
VIEWS_ECO1_INPUTS := flow/views.tcl flow/views_liberty.tcl flow/views_sdc.tcl flow/eco1_views_liberty.tcl \
	flow/eco1_views_sdc.tcl flow/func.sdc flow/eco1_shift.sdc flow/ercolano.sdc flow/eco1_scan_en.sdc \
	signoff/checks/corner_libs.tcl flow/views_name.py
$(STAMPS)/views_eco1.sum: $(STAMPS)/eco1.done FORCE
	$(call hash_inputs,$(addprefix $(VIEWS_ECO1_RESULTS)/6_final.,odb spef gds) $(VIEWS_ECO1_INPUTS),cell=ercolano)

# Views in both modes, as release 1.1 has them: $(1) the views folder, $(2) the results folder, $(3) the
# part's cell name, $(4) the folder of the functional Liberty and SDC scripts where it is not flow/.
# The scripts write every file as ercolano; flow/views_name.py then names the files and what they hold
# after the part, prefixes the generated via cells of the GDS, and gives the Liberty views pg_pin groups.
define views_both_modes
	rm -rf $(1)
	mkdir -p $(1)
	for corner in SS TT FF; do \
		for script in $(or $(4),flow)/views_liberty flow/eco1_views_liberty; do \
			log=$(1)/$${script##*/}_$$corner.log; \
			VIEWS_CORNER=$$corner $(call views_run,$(1),$(2)) $$script.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		done; \
	done
	VIEWS_MODE=func $(call views_run,$(1),$(2)) $(or $(4),flow)/views_sdc.tcl > $(1)/sdc_func.log 2>&1 || \
		{ tail -20 $(1)/sdc_func.log; exit 1; }
	$(call views_run,$(1),$(2)) flow/eco1_views_sdc.tcl > $(1)/sdc_shift.log 2>&1 || \
		{ tail -20 $(1)/sdc_shift.log; exit 1; }
	$(call views_run,$(1),$(2)) flow/views.tcl > $(1)/views.log 2>&1 || { tail -20 $(1)/views.log; exit 1; }
	cp $(2)/6_final.gds $(1)/ercolano.gds
	cp $(2)/6_final.spef $(1)/ercolano.spef
	python3 flow/views_name.py $(1) $(3)
endef
views_run = VIEWS_DIR=$(1) VIEWS_ODB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	ERCOLANO_ROOT=$(CURDIR) openroad -exit -no_init -threads $(VIEWS_THREADS)

$(STAMPS)/views_eco1.done: $(STAMPS)/views_eco1.sum
	$(call views_both_modes,$(VIEWS_ECO1),$(VIEWS_ECO1_RESULTS),ercolano)
	touch $@

.PHONY: views-eco1
views-eco1: $(STAMPS)/views_eco1.done

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global: $(STAMPS)/global.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
gds: $(STAMPS)/gds.done
views: $(STAMPS)/views.done
eco1: $(STAMPS)/eco1.done

# Compact derivative, ercolano_compact: the same synthesized netlist in the compact outline, as a flow
# variant of its own (results in .../ercolano/compact). Its stages follow release 1.0's, with the outline,
# macro and pin scripts of flow/compact/, repair against both modes' hold, a last fix in both modes on the
# routed database, and the flow's own timing report read one corner a session.
COMPACT_RESULTS := $(WORK)/results/asap7/ercolano/compact
ORFS_COMPACT := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/compact/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=compact
COMPACT_SYNTH_INPUTS := flow/compact/config.mk flow/compact/repair.sdc flow/config.mk flow/repair.sdc \
	flow/ercolano.sdc flow/eco1_scan_en.sdc
COMPACT_FLOORPLAN_INPUTS := flow/compact/floorplan.tcl flow/compact/macros.tcl flow/compact/pins.tcl \
	flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
COMPACT_CTS_INPUTS := flow/compact/cts_post.tcl $(CTS_INPUTS)
COMPACT_ECO_INPUTS := flow/compact/eco.tcl flow/eco_spef.tcl flow/func.sdc flow/eco1_shift.sdc
COMPACT_REPORT_INPUTS := flow/compact/report.tcl signoff/checks/corner_libs.tcl
COMPACT_PLACED_ODB := $(COMPACT_RESULTS)/3_place.odb
COMPACT_GLOBAL_ODB := $(COMPACT_RESULTS)/3_3_place_gp.odb
COMPACT_FINAL_ODB := $(COMPACT_RESULTS)/6_final.odb

$(STAMPS)/compact_synth.sum: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(STAMPS)/synth.sum $(COMPACT_SYNTH_INPUTS))

$(STAMPS)/compact_floorplan.sum: $(STAMPS)/compact_synth.done FORCE
	$(call hash_inputs,$(STAMPS)/compact_synth.sum $(COMPACT_FLOORPLAN_INPUTS))

$(STAMPS)/compact_global.sum: $(STAMPS)/compact_floorplan.done FORCE
	$(call hash_inputs,$(STAMPS)/compact_floorplan.sum $(GLOBAL_INPUTS))

$(STAMPS)/compact_place.sum: $(STAMPS)/compact_global.done FORCE
	$(call hash_inputs,$(STAMPS)/compact_global.sum)

$(STAMPS)/compact_cts.sum: $(STAMPS)/compact_place.done FORCE
	$(call hash_inputs,$(STAMPS)/compact_place.sum $(COMPACT_CTS_INPUTS))

$(STAMPS)/compact_route.sum: $(STAMPS)/compact_cts.done FORCE
	$(call hash_inputs,$(STAMPS)/compact_cts.sum $(ROUTE_INPUTS))

$(STAMPS)/compact_eco.sum: $(STAMPS)/compact_route.done FORCE
	$(call hash_inputs,$(STAMPS)/compact_route.sum $(COMPACT_ECO_INPUTS))

$(STAMPS)/compact_gds.sum: $(STAMPS)/compact_eco.done FORCE
	$(call hash_inputs,$(STAMPS)/compact_eco.sum $(COMPACT_REPORT_INPUTS))

# The synthesized netlist is release 1.0's, the same bytes; only its constraints are the derivative's.
$(STAMPS)/compact_synth.done: $(STAMPS)/compact_synth.sum
	rm -rf $(COMPACT_RESULTS)
	mkdir -p $(COMPACT_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/clock_period.txt $(RESULTS)/mem.json $(COMPACT_RESULTS)/
	cp flow/compact/repair.sdc $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(ORFS_COMPACT) do-1_synth
	touch $@

$(STAMPS)/compact_floorplan.done: $(STAMPS)/compact_floorplan.sum
	$(ORFS_COMPACT) do-floorplan
	touch $@

$(STAMPS)/compact_global.done: $(STAMPS)/compact_global.sum
	$(ORFS_COMPACT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/compact_place.done: $(STAMPS)/compact_place.sum
	$(ORFS_COMPACT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_COMPACT) do-3_6_place_repair_timing
	cp $(COMPACT_RESULTS)/3_6_place_repair_timing.odb $(COMPACT_PLACED_ODB)
	touch $@

$(STAMPS)/compact_cts.done: $(STAMPS)/compact_cts.sum
	$(ORFS_COMPACT) do-4_1_cts do-4_cts
	touch $@

$(STAMPS)/compact_route.done: $(STAMPS)/compact_route.sum
	$(ORFS_COMPACT) do-5_1_grt
	$(ORFS_COMPACT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(COMPACT_RESULTS)/5_route.odb $(COMPACT_RESULTS)/5_4_routed.odb
	touch $@

# The last fix on the routed database: flavour swaps in both modes, each read with its own files
$(STAMPS)/compact_eco.done: $(STAMPS)/compact_eco.sum
	$(ORFS_COMPACT) run RUN_SCRIPT=$(CURDIR)/flow/eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef
	$(ORFS_COMPACT) run RUN_SCRIPT=$(CURDIR)/flow/compact/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

# Final database, SPEF, netlist and GDS. The stock final report reads the SPEF once for both corners, so
# its timing is left out, and the flow's own report reads each corner's parasitics in a session of its own.
$(STAMPS)/compact_gds.done: $(STAMPS)/compact_gds.sum
	$(ORFS_COMPACT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS_COMPACT) do-6_report SKIP_REPORT_METRICS=1
	$(ORFS_COMPACT) do-gds
	for corner in SS FF; do \
		log=$(WORK)/logs/asap7/ercolano/compact/6_report_$$corner.log; \
		REPORT_CORNER=$$corner REPORT_ODB=$(COMPACT_FINAL_ODB) REPORT_SPEF=$(COMPACT_RESULTS)/6_final.spef \
			FLOW_HOME=$(FLOW_HOME) ERCOLANO_ROOT=$(CURDIR) openroad -exit -no_init -threads $(VIEWS_THREADS) \
			flow/compact/report.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^Report ' $$log; \
	done
	touch $@

# Views of the compact derivative in build/views-compact/, in both modes as for release 1.1, named
# ercolano_compact
VIEWS_COMPACT := $(CURDIR)/build/views-compact

$(STAMPS)/views_compact.sum: $(STAMPS)/compact_gds.done FORCE
	$(call hash_inputs,$(addprefix $(COMPACT_RESULTS)/6_final.,odb spef gds) $(VIEWS_ECO1_INPUTS),cell=ercolano_compact)

$(STAMPS)/views_compact.done: $(STAMPS)/views_compact.sum
	$(call views_both_modes,$(VIEWS_COMPACT),$(COMPACT_RESULTS),ercolano_compact)
	touch $@

.PHONY: compact-views signoff-compact
compact-views: $(STAMPS)/views_compact.done

# Views of the 1.2 GHz speed grade in build/views-fast/, named ercolano_fast. The functional ones come from
# the scripts of flow/fast/, which set clk's period ahead of the block's constraints, and the shift ones
# are release 1.1's.
VIEWS_FAST := $(CURDIR)/build/views-fast
VIEWS_FAST_INPUTS := flow/fast/views_liberty.tcl flow/fast/views_sdc.tcl flow/fast/period.sdc $(VIEWS_ECO1_INPUTS)

$(STAMPS)/views_fast.sum: $(STAMPS)/fast_gds.done FORCE
	$(call hash_inputs,$(addprefix $(FAST_RESULTS)/6_final.,odb spef gds) $(VIEWS_FAST_INPUTS),cell=ercolano_fast)

$(STAMPS)/views_fast.done: $(STAMPS)/views_fast.sum
	$(call views_both_modes,$(VIEWS_FAST),$(FAST_RESULTS),ercolano_fast,flow/fast)
	touch $@

.PHONY: fast-views
fast-views: $(STAMPS)/views_fast.done

# The compact derivative from a clean checkout to its views, its sign-off, its own checks and its floorplan
# check. Each part runs even when one before it failed.
COMPACT_CHECKS := CHECKS_RESULTS=build/flow/results/asap7/ercolano/compact CHECK_VIEWS=build/views-compact \
	VIEW_CELL=ercolano_compact CHECKS_WORK=build/checks-compact VIEW_MODES="func shift" FLAT_SHIFT_SDC="eco1_shift.sdc ercolano.sdc eco1_scan_en.sdc"
signoff-compact:
	@status=0; \
	$(MAKE) --no-print-directory compact-gds compact-views || status=1; \
	signoff run signoff/ercolano_compact.toml --out build/signoff-compact || status=1; \
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_VARIANT=compact CHECK_ODB=$(COMPACT_FINAL_ODB) || status=1; \
	exit $$status

# Floorplan trials are judged at global route: this runs it on the built tree without a stamp, and its
# database stays beside the others (5_1_grt.odb) for the congestion map and the paths.
.PHONY: compact-grt
compact-grt: $(STAMPS)/compact_cts.done
	$(ORFS_COMPACT) do-5_1_grt

# The figures of a trial at global route (overflow, the tag loop, the chain's crossing) and its congestion
# map, written to TRIAL_PNG and reduced for runs/
TRIAL_PNG ?= runs/compact-trial.png
.PHONY: compact-trial
compact-trial:
	TRIAL_PNG=$(CURDIR)/build/trial.png QT_QPA_PLATFORM=offscreen $(ORFS_COMPACT) run \
		RUN_SCRIPT=$(CURDIR)/flow/compact/trial.tcl RUN_LOG_NAME_STEM=trial | grep -E '^(Trial|Total |M[2-7] )'
	convert build/trial.png -resize 60% -colors 128 $(TRIAL_PNG)

# Hold of the final database by class of path, both modes, at SS and FF, for the run record
.PHONY: compact-hold-classes
compact-hold-classes:
	@for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_ODB=$(COMPACT_FINAL_ODB) REPORT_SPEF=$(COMPACT_RESULTS)/6_final.spef \
			FLOW_HOME=$(FLOW_HOME) ERCOLANO_ROOT=$(CURDIR) openroad -exit -no_init -threads $(VIEWS_THREADS) \
			flow/compact/hold_classes.tcl 2>&1 | grep '^Hold ' || exit 1; \
	done

.PHONY: compact-synth compact-floorplan compact-global compact-place compact-cts compact-route compact-eco compact-gds
compact-synth: $(STAMPS)/compact_synth.done
compact-floorplan: $(STAMPS)/compact_floorplan.done
compact-global: $(STAMPS)/compact_global.done
compact-place: $(STAMPS)/compact_place.done
compact-cts: $(STAMPS)/compact_cts.done
compact-route: $(STAMPS)/compact_route.done
compact-eco: $(STAMPS)/compact_eco.done
compact-gds: $(STAMPS)/compact_gds.done

# 1.2 GHz speed grade, ercolano_fast: the frozen RTL synthesized again at 833 ps in release 1.1's outline
# with its pins and supply pins, as a flow variant of its own (results in .../ercolano/fast). Its stages
# follow the compact derivative's, with the hooks of flow/fast/ where they differ.
FAST_RESULTS := $(WORK)/results/asap7/ercolano/fast
ORFS_FAST := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/fast/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=fast
FAST_SYNTH_INPUTS := $(RTL) flow/fast/config.mk flow/fast/repair.sdc flow/fast/period.sdc flow/config.mk \
	flow/compact/repair.sdc flow/repair.sdc flow/ercolano.sdc
FAST_FLOORPLAN_INPUTS := $(FLOORPLAN_INPUTS)
FAST_CTS_INPUTS := flow/fast/cts_post.tcl flow/fast/cts_repair.tcl flow/fast/config.mk $(COMPACT_CTS_INPUTS)
FAST_ECO_INPUTS := flow/fast/eco.tcl flow/fast/modes.tcl flow/eco_spef.tcl flow/fast/period.sdc flow/func.sdc \
	flow/eco1_shift.sdc flow/eco1_scan_en.sdc flow/ercolano.sdc
FAST_REPORT_INPUTS := flow/fast/report.tcl flow/compact/report.tcl flow/fast/modes.tcl signoff/checks/corner_libs.tcl
FAST_PLACED_ODB := $(FAST_RESULTS)/3_place.odb
FAST_GLOBAL_ODB := $(FAST_RESULTS)/3_3_place_gp.odb
FAST_FINAL_ODB := $(FAST_RESULTS)/6_final.odb

$(STAMPS)/fast_synth.sum: FORCE
	$(call hash_inputs,$(FAST_SYNTH_INPUTS),DONT_USE_CELLS=$(DONT_USE) RTL=$(RTL))

$(STAMPS)/fast_floorplan.sum: $(STAMPS)/fast_synth.done FORCE
	$(call hash_inputs,$(STAMPS)/fast_synth.sum $(FAST_FLOORPLAN_INPUTS))

$(STAMPS)/fast_global.sum: $(STAMPS)/fast_floorplan.done FORCE
	$(call hash_inputs,$(STAMPS)/fast_floorplan.sum $(GLOBAL_INPUTS))

$(STAMPS)/fast_place.sum: $(STAMPS)/fast_global.done FORCE
	$(call hash_inputs,$(STAMPS)/fast_global.sum)

$(STAMPS)/fast_cts.sum: $(STAMPS)/fast_place.done FORCE
	$(call hash_inputs,$(STAMPS)/fast_place.sum $(FAST_CTS_INPUTS))

$(STAMPS)/fast_synth.done: $(STAMPS)/fast_synth.sum
	$(ORFS_FAST) clean_synth
	$(ORFS_FAST) synth
	touch $@

$(STAMPS)/fast_floorplan.done: $(STAMPS)/fast_floorplan.sum
	$(ORFS_FAST) do-floorplan
	touch $@

$(STAMPS)/fast_global.done: $(STAMPS)/fast_global.sum
	$(ORFS_FAST) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/fast_place.done: $(STAMPS)/fast_place.sum
	$(ORFS_FAST) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_FAST) do-3_6_place_repair_timing
	cp $(FAST_RESULTS)/3_6_place_repair_timing.odb $(FAST_PLACED_ODB)
	touch $@

# The tree, then repair on it once more in a session of its own (flow/fast/cts_repair.tcl)
$(STAMPS)/fast_cts.done: $(STAMPS)/fast_cts.sum
	$(ORFS_FAST) do-4_1_cts do-4_cts
	$(ORFS_FAST) run RUN_SCRIPT=$(CURDIR)/flow/fast/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	touch $@

$(STAMPS)/fast_route.sum: $(STAMPS)/fast_cts.done FORCE
	$(call hash_inputs,$(STAMPS)/fast_cts.sum $(ROUTE_INPUTS))

$(STAMPS)/fast_eco.sum: $(STAMPS)/fast_route.done FORCE
	$(call hash_inputs,$(STAMPS)/fast_route.sum $(FAST_ECO_INPUTS))

$(STAMPS)/fast_gds.sum: $(STAMPS)/fast_eco.done FORCE
	$(call hash_inputs,$(STAMPS)/fast_eco.sum $(FAST_REPORT_INPUTS))

$(STAMPS)/fast_route.done: $(STAMPS)/fast_route.sum
	$(ORFS_FAST) do-5_1_grt
	$(ORFS_FAST) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FAST_RESULTS)/5_route.odb $(FAST_RESULTS)/5_4_routed.odb
	touch $@

# The last fix on the routed database: flavour swaps of data cells in both modes, each mode read alone
$(STAMPS)/fast_eco.done: $(STAMPS)/fast_eco.sum
	$(ORFS_FAST) run RUN_SCRIPT=$(CURDIR)/flow/eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef
	$(ORFS_FAST) run RUN_SCRIPT=$(CURDIR)/flow/fast/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

# Final database, SPEF, netlist and GDS, and the flow's own report one corner a session, as for the
# compact derivative
$(STAMPS)/fast_gds.done: $(STAMPS)/fast_gds.sum
	$(ORFS_FAST) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS_FAST) do-6_report SKIP_REPORT_METRICS=1
	$(ORFS_FAST) do-gds
	for corner in SS FF; do \
		log=$(WORK)/logs/asap7/ercolano/fast/6_report_$$corner.log; \
		REPORT_CORNER=$$corner REPORT_ODB=$(FAST_FINAL_ODB) REPORT_SPEF=$(FAST_RESULTS)/6_final.spef \
			FLOW_HOME=$(FLOW_HOME) ERCOLANO_ROOT=$(CURDIR) openroad -exit -no_init -threads $(VIEWS_THREADS) \
			flow/fast/report.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^Report ' $$log; \
	done
	touch $@

# The grade's LEF view against a LEF abstract of release 1.0's floorplan, which has release 1.1's outline,
# pins and supply pins (the two LEF files are the same bytes), so that a clean checkout needs no routed release
.PHONY: check-dropin-fast
check-dropin-fast: $(STAMPS)/floorplan.done
	@work=build/checks-fast/dropin; mkdir -p $$work; \
	DROPIN_LEF_ODB=$(RESULTS)/2_floorplan.odb DROPIN_LEF_OUT=$$work/reference.lef openroad -exit -no_init -threads 4 \
		signoff/checks/dropin_lef.tcl > $$work/reference.log 2>&1 && test -s $$work/reference.lef || \
		{ echo "FAIL drop-in: no LEF written from release 1.0's floorplan, see $$work/reference.log"; exit 1; }
	$(MAKE) --no-print-directory check-dropin CHECKS_WORK=build/checks-fast \
		DROPIN_REFERENCE_LEF=build/checks-fast/dropin/reference.lef DROPIN_LEF=build/views-fast/ercolano_fast.lef

# The grade from a clean checkout to its views, its sign-off, its own checks at its period, the drop-in
# check and the floorplan check. Each part runs even when one before it failed. 'make check-view-parts'
# reads the views of all three parts together once each is built.
FAST_CHECKS := CHECKS_RESULTS=build/flow/results/asap7/ercolano/fast CHECK_VIEWS=build/views-fast \
	VIEW_CELL=ercolano_fast CHECKS_WORK=build/checks-fast VIEW_MODES="func shift" \
	FLAT_FUNC_SDC="fast/period.sdc func.sdc ercolano.sdc" FLAT_SHIFT_SDC="eco1_shift.sdc ercolano.sdc eco1_scan_en.sdc"
.PHONY: signoff-fast
signoff-fast:
	@status=0; \
	$(MAKE) --no-print-directory fast-gds fast-views || status=1; \
	signoff run signoff/ercolano_fast.toml --out build/signoff-fast || status=1; \
	$(MAKE) --no-print-directory own-checks $(FAST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-dropin-fast || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_VARIANT=fast CHECK_ODB=$(FAST_FINAL_ODB) || status=1; \
	exit $$status

# Trials are judged at global route: this runs it on the built tree without a stamp
.PHONY: fast-synth fast-floorplan fast-global fast-place fast-cts fast-grt fast-route fast-eco fast-gds
fast-synth: $(STAMPS)/fast_synth.done
fast-floorplan: $(STAMPS)/fast_floorplan.done
fast-global: $(STAMPS)/fast_global.done
fast-place: $(STAMPS)/fast_place.done
fast-cts: $(STAMPS)/fast_cts.done
fast-route: $(STAMPS)/fast_route.done
fast-eco: $(STAMPS)/fast_eco.done
fast-gds: $(STAMPS)/fast_gds.done
fast-grt: $(STAMPS)/fast_cts.done
	$(ORFS_FAST) do-5_1_grt

# The figures of a trial of the grade (TRIAL_STAGE: place, cts or grt): each path family's worst setup slack at
# SS, SLVT share, standard cell area, hold buffers, and at global route the overflow and a congestion map
# written to TRIAL_PNG and reduced for runs/
TRIAL_STAGE ?= place
FAST_TRIAL_PNG ?= runs/fast-trial.png
.PHONY: fast-trial
fast-trial:
	TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_PNG=$(CURDIR)/build/trial-fast.png QT_QPA_PLATFORM=offscreen $(ORFS_FAST) run \
		RUN_SCRIPT=$(CURDIR)/flow/fast/trial.tcl RUN_LOG_NAME_STEM=trial_$(TRIAL_STAGE) | grep -E '^(Trial|Total |M[2-7] )'
	if [ $(TRIAL_STAGE) = grt ]; then convert build/trial-fast.png -resize 60% -colors 128 $(FAST_TRIAL_PNG); fi

# What CI runs: the flow through global placement, then the constraint, macro and supply checks
ci-place: global
	CHECK_ODB=$(GLOBAL_ODB) CHECK_MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_func
	CHECK_ODB=$(GLOBAL_ODB) CHECK_MODE=shift $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift

# Sign-off's early checks on the placed database
EARLY_ODB ?= $(PLACED_ODB)
early:
	signoff run signoff/ercolano.toml --early $(EARLY_ODB) --out build/signoff-early

# Pictures of the placed and the routed block for runs/
picture: place
	PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=runs/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl

picture-routed: gds
	PICTURE_ODB=$(FINAL_ODB) PICTURE_PNG=runs/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl

picture-eco1: eco1
	PICTURE_ODB=$(ECO1_RESULTS)/6_final.odb PICTURE_PNG=runs/routed-eco1.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl

picture-fast: fast-gds
	PICTURE_ODB=$(FAST_FINAL_ODB) PICTURE_PNG=runs/routed-fast.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl

# CHECK_VARIANT=compact checks a database of the compact derivative against its own table.
picture-compact: compact-gds
	PICTURE_ODB=$(COMPACT_FINAL_ODB) PICTURE_PNG=runs/routed-compact.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl

CHECK_ODB ?= $(PLACED_ODB)
CHECK_VARIANT ?= base
CHECK_ORFS = $(if $(filter compact,$(CHECK_VARIANT)),$(ORFS_COMPACT),$(if $(filter fast,$(CHECK_VARIANT)),$(ORFS_FAST),$(ORFS)))
check-floorplan:
	CHECK_VARIANT=$(CHECK_VARIANT) CHECK_ODB=$(CHECK_ODB) $(CHECK_ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The compact floorplan check must fail on an outline one row taller and on a macro without supply.
BAD_OUT := $(CURDIR)/build/floorplan-bad
check-floorplan-bad: $(STAMPS)/compact_floorplan.done
	@status=0; \
	for kind in taller unsupplied; do \
		log=$(BAD_OUT)/$$kind.log; mkdir -p $(BAD_OUT); \
		BAD_KIND=$$kind BAD_OUT=$(BAD_OUT) $(ORFS_COMPACT) run RUN_SCRIPT=$(CURDIR)/tests/cases/compact_bad_floorplans.tcl \
			RUN_LOG_NAME_STEM=floorplan_bad_$$kind > $$log.make 2>&1 || { tail -5 $$log.make; status=1; continue; }; \
		$(MAKE) --no-print-directory check-floorplan CHECK_VARIANT=compact CHECK_ODB=$(BAD_OUT)/$$kind.odb > $$log 2>&1; \
		if [ $$kind = taller ]; then expected="FAIL compact outline"; else expected="FAIL u_density VDD rails"; fi; \
		if grep -q "^$$expected" $$log && grep -q "floorplan check failed" $$log; then \
			echo "PASS the floorplan check fails on the $$kind outline: $$(grep -c '^FAIL' $$log) failures, among them:"; \
			grep "^$$expected" $$log | sed 's/^/  /'; \
		else \
			echo "FAIL the floorplan check did not fail on the $$kind outline as expected ('$$expected'), see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/ercolano.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

model:
	bash model/murphi/run.sh

# Mutant 26 against the emitter in SymbiYosys
.PHONY: formal-emitter
formal-emitter:
	bash tests/formal/run.sh

# What CI runs for the compact derivative: its placement through global placement, the constraint, macro and
# supply checks, sign-off's early checks, its floorplan check, and that check on its two bad inputs
ci-place-compact: compact-global
	CHECK_ODB=$(COMPACT_GLOBAL_ODB) CHECK_MODE=func $(ORFS_COMPACT) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
		RUN_LOG_NAME_STEM=check_place_func
	CHECK_ODB=$(COMPACT_GLOBAL_ODB) CHECK_MODE=shift $(ORFS_COMPACT) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
		RUN_LOG_NAME_STEM=check_place_shift

early-compact:
	signoff run signoff/ercolano_compact.toml --early $(COMPACT_GLOBAL_ODB) --out build/signoff-early-compact

# What CI runs for the speed grade: its placement through global placement, the constraint, macro and supply
# checks, sign-off's early checks and its floorplan check
ci-place-fast: fast-global
	CHECK_ODB=$(FAST_GLOBAL_ODB) CHECK_MODE=func $(ORFS_FAST) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
		RUN_LOG_NAME_STEM=check_place_func
	CHECK_ODB=$(FAST_GLOBAL_ODB) CHECK_MODE=shift $(ORFS_FAST) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
		RUN_LOG_NAME_STEM=check_place_shift

early-fast:
	signoff run signoff/ercolano_fast.toml --early $(FAST_GLOBAL_ODB) --out build/signoff-early-fast

# Each part runs even when one before it failed, and the last line counts them. The bench, the proof, the
# four-state reset check on the RTL and synthesis come first; then release 1.0's placement, the compact one
# and the grade's run side by side, five threads each, their output kept apart and shown after all three
# have ended. The drop-in check compares the grade's pins with release 1.0's once both placements exist, and
# must fail on a pin moved by one track.
CI_FIRST := bench formal-emitter check-reset synth
CI_BASE := ci-place "early EARLY_ODB=$(GLOBAL_ODB)" "check-floorplan CHECK_ODB=$(GLOBAL_ODB)"
CI_COMPACT := ci-place-compact early-compact "check-floorplan CHECK_VARIANT=compact CHECK_ODB=$(COMPACT_GLOBAL_ODB)" \
	check-floorplan-bad
CI_FAST := ci-place-fast early-fast "check-floorplan CHECK_VARIANT=fast CHECK_ODB=$(FAST_GLOBAL_ODB)"
CI_LAST := check-dropin-placed "check-dropin-bad DROPIN_REFERENCE_LEF=build/checks/dropin-placed/reference.lef"
CI_THREADS := 5
ci:
	@mkdir -p build/ci; rm -f build/ci/*; \
	steps() { \
		list=$$1; shift; passed=0; failed=0; \
		for step in "$$@"; do \
			if $(MAKE) --no-print-directory $$step THREADS=$(CI_THREADS); then passed=$$((passed + 1)); \
			else failed=$$((failed + 1)); echo "ci: make $$step failed"; fi; \
		done; \
		echo "$$passed $$failed" > build/ci/$$list.count; \
	}; \
	steps first $(CI_FIRST); \
	steps base $(CI_BASE) > build/ci/base.log 2>&1 & \
	steps compact $(CI_COMPACT) > build/ci/compact.log 2>&1 & \
	steps fast $(CI_FAST) > build/ci/fast.log 2>&1 & \
	wait; \
	for list in base compact fast; do echo "===== ci: $$list placement"; cat build/ci/$$list.log; done; \
	echo "===== ci: drop-in"; \
	steps last $(CI_LAST); \
	passed=0; failed=0; \
	for list in first base compact fast last; do \
		if [ -f build/ci/$$list.count ]; then read p f < build/ci/$$list.count; else p=0; f=1; echo "ci: no count from $$list"; fi; \
		passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.0 and its ECO, release 1.1, from RTL to GDS and the views of each, then both sign-off runs and
# the project's own checks on each database. Every stage whose inputs changed is built again, which from a
# clean checkout is all of them. Release 1.0 is signed off even when the ECO does not build, and each run
# goes on when one before it failed. It takes hours, so CI leaves it out.
ECO1_CHECKS := CHECKS_RESULTS=build/flow/results/asap7/ercolano/eco1 CHECK_VIEWS=build/views-eco1 \
	CHECKS_WORK=build/checks-eco1 VIEW_MODES="func shift" FLAT_SHIFT_SDC="eco1_shift.sdc ercolano.sdc eco1_scan_en.sdc"
signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds views || status=1; \
	signoff run signoff/ercolano.toml --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if $(MAKE) --no-print-directory eco1 views-eco1; then \
		signoff run signoff/ercolano_eco1.toml --out build/signoff-eco1 || status=1; \
		$(MAKE) --no-print-directory own-checks $(ECO1_CHECKS) || status=1; \
	else \
		echo "make signoff: the release 1.1 ECO or its views did not build, so their sign-off and own checks did not run"; \
		status=1; \
	fi; \
	exit $$status

# The project's own checks beside sign-off: scan shift, reset, clock tree, SLVT share, views
-include signoff/checks/checks.mk

# Every file that a database stage of release 1.0, release 1.1 or Compact 1.0 hashes into its stamp. Where
# none of them differs from the commit that built a release, make rebuilds that release's databases to the
# same inputs, for example:
#   git diff --stat 0c35667 -- $$(make -s release-inputs)
# The views follow release-view-inputs, and their revision is given in the release note.
.PHONY: release-inputs release-view-inputs
release-inputs:
	@echo $(sort design.json $(SYNTH_INPUTS) $(FLOORPLAN_INPUTS) $(GLOBAL_INPUTS) $(CTS_INPUTS) $(ROUTE_INPUTS) \
		$(ECO_INPUTS) $(ECO1_INPUTS) $(COMPACT_SYNTH_INPUTS) $(COMPACT_FLOORPLAN_INPUTS) $(COMPACT_CTS_INPUTS) \
		$(COMPACT_ECO_INPUTS) $(COMPACT_REPORT_INPUTS))

release-view-inputs:
	@echo $(sort $(VIEWS_INPUTS) $(VIEWS_ECO1_INPUTS))

clean-flow:
	rm -rf $(WORK)
