# Own checks beside signoff: scan shift, reset, clock tree, SLVT share, views, view boundary, abutment,
# flat timing of two abutted copies, and the speed grade's drop-in

# The recipes use bash arrays and functions, also when this file is run alone with make -f
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
CHECKS_RESULTS ?= build/flow/results/asap7/ercolano/base
CHECKS_WORK ?= build/checks

# Inputs. The defaults are the routed block; earlier databases can be named on the command line, for
# example 'make check-clock CLOCK_ODB=$(CHECKS_RESULTS)/4_cts.odb'.
SCAN_ODB ?= $(CHECKS_RESULTS)/6_final.odb
RESET_NETLIST ?=
CLOCK_ODB ?= $(CHECKS_RESULTS)/6_final.odb
SLVT_ODB ?= $(CHECKS_RESULTS)/6_final.odb
BOUNDARY_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CHECK_VIEWS ?= build/views
VIEW_CELL ?= ercolano
VIEW_LIB_PATTERN ?= $(CHECK_VIEWS)/$(VIEW_CELL)_%s_late.lib
VIEW_EARLY_LIB_PATTERN ?= $(CHECK_VIEWS)/$(VIEW_CELL)_%s_early.lib
VIEW_SHIFT_LIB_PATTERN ?= $(CHECK_VIEWS)/$(VIEW_CELL)_shift_%s_late.lib
VIEW_SHIFT_EARLY_LIB_PATTERN ?= $(CHECK_VIEWS)/$(VIEW_CELL)_shift_%s_early.lib

# Modes whose own Liberty views the boundary and abutment checks must find, for example VIEW_MODES="func
# shift" for the views of release 1.1. Left empty, the shift views are checked where they exist.
VIEW_MODES ?=

FLAT_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
FLAT_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
FLAT_CORNERS ?= SS FF
# FLAT_BAD=spef leaves u_east's parasitics out, FLAT_BAD=seam puts 12 ns on the wire of seam bit 0; either must fail.
# FLAT_ENDPOINTS names further endpoints (block names) whose worst paths the reports give in full.
FLAT_BAD ?=
# The shift mode's constraint files in flow/, where they differ from release 1.0's shift.sdc and ercolano.sdc
FLAT_SHIFT_SDC ?=
FLAT_ENDPOINTS ?=
# The functional mode's constraint files in flow/, from which the flat and boundary checks take clk's period,
# for example "fast/period.sdc func.sdc ercolano.sdc" for the 1.2 GHz speed grade
FLAT_FUNC_SDC ?= func.sdc ercolano.sdc
# CHECK_CLK_PERIOD (ps) replaces clk's functional period in the boundary, abutment and flat checks
CHECK_CLK_PERIOD ?=

CHECKS_TOP := $(firstword $(MAKEFILE_LIST))
CHECK_OPENROAD := openroad -exit -no_init -threads 4
CHECK_STA := sta -no_init -no_splash -exit

.PHONY: own-checks check-scan check-reset check-clock check-slvt check-views check-boundary check-abutment check-flat
.PHONY: check-view-parts check-views-bad

# Each check prints its PASS, FAIL and NOTE lines and keeps its full log in $(CHECKS_WORK). A script that
# stops without a verdict counts as a failure.
check-scan:
	@mkdir -p $(CHECKS_WORK)/scan
	@python3 signoff/checks/scan_shift.py $(SCAN_ODB) --work $(CHECKS_WORK)/scan --flow-home $(FLOW_HOME)

check-reset:
	@mkdir -p $(CHECKS_WORK)/reset
	@python3 signoff/checks/reset_check.py --work $(CHECKS_WORK)/reset --flow-home $(FLOW_HOME) \
		$(if $(RESET_NETLIST),--netlist $(RESET_NETLIST))

check-clock:
	@mkdir -p $(CHECKS_WORK)/clock; status=0; \
	for corner in SS FF; do \
		log=$(CHECKS_WORK)/clock/clock_$$corner.log; \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			$(CHECK_OPENROAD) signoff/checks/clock_check.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|NOTE) ' $$log; \
		grep -qE '^(PASS|FAIL) clock at' $$log || { echo "FAIL clock at $$corner: the script stopped, see $$log"; status=1; }; \
	done; \
	exit $$status

check-slvt:
	@mkdir -p $(CHECKS_WORK); log=$(CHECKS_WORK)/slvt.log; \
	SLVT_ODB=$(SLVT_ODB) $(CHECK_OPENROAD) signoff/checks/slvt_share.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL SLVT share: the script stopped, see $$log"; status=1; }; \
	exit $$status

# One part's views against its database, then their names and supply pins as views_parts.py holds every
# part's. Release 1.0's views keep the names and plain supply pins they were released with, so the second
# half leaves the folders of VIEWS_RELEASED out and says so.
VIEWS_RELEASED ?= build/views
check-views:
	@mkdir -p $(CHECKS_WORK); log=$(CHECKS_WORK)/views.log; \
	CHECK_VIEWS=$(CHECK_VIEWS) VIEW_CELL=$(VIEW_CELL) VIEW_MODES='$(VIEW_MODES)' VIEWS_CHECK_ODB=$(BOUNDARY_ODB) \
		$(CHECK_OPENROAD) signoff/checks/views_check.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|  )' $$log; \
	grep -qE '^(PASS|FAIL) views' $$log || { echo "FAIL views: the script stopped, see $$log"; status=1; }; \
	if [ -n "$(filter $(VIEWS_RELEASED),$(CHECK_VIEWS))" ]; then \
		echo "NOTE view parts: $(CHECK_VIEWS) holds released views, so their names and supply pins are not checked"; \
	else \
		log=$(CHECKS_WORK)/view_names.log; \
		python3 signoff/checks/views_parts.py --flow-home $(FLOW_HOME) $(CHECK_VIEWS):$(VIEW_CELL) > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|NOTE|  )' $$log; \
		grep -qE '^(PASS|FAIL) view parts' $$log || { echo "FAIL view parts: the script stopped, see $$log"; status=1; }; \
	fi; \
	exit $$status

# The views of every part read together: each part's files under its own cell name with pg_pin groups, and
# no cell, module or library name shared between parts. A part whose views are not there fails it.
VIEWS_PARTS ?= build/views-eco1:ercolano build/views-compact:ercolano_compact build/views-fast:ercolano_fast
check-view-parts:
	@mkdir -p $(CHECKS_WORK); log=$(CHECKS_WORK)/view_parts.log; \
	python3 signoff/checks/views_parts.py --flow-home $(FLOW_HOME) $(VIEWS_PARTS) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|  )' $$log; \
	grep -qE '^(PASS|FAIL) view parts' $$log || { echo "FAIL view parts: the script stopped, see $$log"; status=1; }; \
	exit $$status

# The views check and the parts check on damaged copies of one part's views (CHECK_VIEWS, VIEW_CELL, with
# the other parts of VIEWS_PARTS undamaged), each of which must fail for its own reason, for example
#   make check-views-bad CHECK_VIEWS=build/views-compact VIEW_CELL=ercolano_compact \
#     BOUNDARY_ODB=build/flow/results/asap7/ercolano/compact/6_final.odb \
#     VIEWS_PARTS="build/views-eco1:ercolano build/views-compact:ercolano_compact"
check-views-bad:
	@mkdir -p $(CHECKS_WORK)/views-bad; log=$(CHECKS_WORK)/views-bad/cases.log; \
	python3 signoff/checks/views_bad_inputs.py --views $(CHECK_VIEWS) --cell $(VIEW_CELL) --odb $(BOUNDARY_ODB) \
		--parts "$(VIEWS_PARTS)" --checks views,part,parts --work $(CHECKS_WORK)/views-bad > $$log 2>&1; status=$$?; \
	cat $$log; \
	grep -qE '^[0-9]+ passed, 0 failed, 0 skipped$$' $$log || status=1; \
	exit $$status

check-boundary:
	@mkdir -p $(CHECKS_WORK)/boundary; log=$(CHECKS_WORK)/boundary/boundary.log; \
	BOUNDARY_ODB=$(BOUNDARY_ODB) VIEW_LIB_PATTERN=$(VIEW_LIB_PATTERN) VIEW_EARLY_LIB_PATTERN=$(VIEW_EARLY_LIB_PATTERN) \
		VIEW_SHIFT_LIB_PATTERN=$(VIEW_SHIFT_LIB_PATTERN) VIEW_SHIFT_EARLY_LIB_PATTERN=$(VIEW_SHIFT_EARLY_LIB_PATTERN) \
		VIEW_MODES='$(VIEW_MODES)' VIEW_CELL=$(VIEW_CELL) BOUNDARY_FUNC_SDC='$(FLAT_FUNC_SDC)' \
		CHECK_CLK_PERIOD=$(CHECK_CLK_PERIOD) BOUNDARY_WORK=$(CHECKS_WORK)/boundary \
		FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) signoff/checks/boundary_check.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|  )' $$log; \
	grep -qE '^(PASS|FAIL) boundary' $$log || { echo "FAIL boundary: the script stopped, see $$log"; status=1; }; \
	exit $$status

# One session a corner and mode: the functional one checks the seam and times it in func, the shift one
# times it in scan shift
check-abutment:
	@mkdir -p $(CHECKS_WORK)/abutment; status=0; \
	for corner in SS TT FF; do \
		for mode in func shift; do \
			log=$(CHECKS_WORK)/abutment/abutment_$${corner}_$$mode.log; \
			ABUTMENT_CORNER=$$corner ABUTMENT_MODE=$$mode ABUTMENT_VIEWS=$(CHECK_VIEWS) VIEW_MODES='$(VIEW_MODES)' \
				VIEW_CELL=$(VIEW_CELL) CHECK_CLK_PERIOD=$(CHECK_CLK_PERIOD) ABUTMENT_WORK=$(CHECKS_WORK)/abutment \
				FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) signoff/checks/abutment_check.tcl > $$log 2>&1 || status=1; \
			grep -E '^(PASS|FAIL|NOTE|  )' $$log; \
			parts=("abutment at $$corner in $$mode"); \
			if [ $$mode = func ]; then parts+=("seam at"); fi; \
			for part in "$${parts[@]}"; do \
				grep -qE "^(PASS|FAIL) $$part" $$log || { echo "FAIL abutment at $$corner: no verdict on '$$part', see $$log"; status=1; }; \
			done; \
		done; \
	done; \
	exit $$status

# Four sessions a corner, one thread each: the block alone and the abutted pair, in func and in shift
check-flat:
	@mkdir -p $(CHECKS_WORK)/flat; status=0; \
	for corner in $(FLAT_CORNERS); do \
		log=$(CHECKS_WORK)/flat/flat_$$corner.log; \
		FLAT_CORNER=$$corner FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(FLAT_SPEF) FLAT_BAD='$(FLAT_BAD)' \
			FLAT_ENDPOINTS='$(FLAT_ENDPOINTS)' FLAT_SHIFT_SDC='$(FLAT_SHIFT_SDC)' FLAT_FUNC_SDC='$(FLAT_FUNC_SDC)' \
			CHECK_CLK_PERIOD=$(CHECK_CLK_PERIOD) FLAT_WORK=$(CHECKS_WORK)/flat FLOW_HOME=$(FLOW_HOME) \
			$(CHECK_STA) signoff/checks/flat_check.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|NOTE|DELTA|  )' $$log; \
		for mode in func shift; do \
			grep -qE "^(PASS|FAIL) flat at $$corner in $$mode" $$log || { echo "FAIL flat at $$corner in $$mode: no verdict, see $$log"; status=1; }; \
		done; \
	done; \
	exit $$status

# A clk period too short for the seam must fail the abutment and flat checks at SS on the seam, and func
# constraints that give no clk period must fail all three checks that read one. The boundary check compares
# the views with flat timing at the same period, so a short period can't fail it.
.PHONY: check-seam-short
SEAM_SHORT_PERIOD ?= 300
check-seam-short:
	@work=$(CHECKS_WORK)/seam-short; rm -rf $$work/views; mkdir -p $$work/views; status=0; \
	ln -s $(abspath $(CHECK_VIEWS))/* $$work/views/ && rm $$work/views/$(VIEW_CELL)_func.sdc && \
		grep -v '^create_clock -name clk ' $(CHECK_VIEWS)/$(VIEW_CELL)_func.sdc > $$work/views/$(VIEW_CELL)_func.sdc || exit 1; \
	must_fail() { \
		name=$$1; expected=$$2; shift 2; log=$$work/$$name.log; \
		if $(MAKE) --no-print-directory -f $(CHECKS_TOP) "$$@" CHECKS_WORK=$$work/$$name > $$log 2>&1; then \
			echo "FAIL $$name: the check passed, see $$log"; status=1; \
		elif grep -qE "$$expected" $$log; then \
			echo "PASS $$name: the check fails"; grep -E "^FAIL|$$expected" $$log | sed 's/^/  /'; \
		else \
			echo "FAIL $$name: the check failed without '$$expected', see $$log"; status=1; \
		fi; \
	}; \
	must_fail abutment-short '^FAIL abutment at SS in func: .* violations' check-abutment CHECK_CLK_PERIOD=$(SEAM_SHORT_PERIOD); \
	must_fail flat-short '^  SS func seam setup -' check-flat FLAT_CORNERS=SS CHECK_CLK_PERIOD=$(SEAM_SHORT_PERIOD); \
	must_fail abutment-no-period '^FAIL abutment at SS in func: no clk period' check-abutment CHECK_VIEWS=$$work/views; \
	must_fail boundary-no-period '^FAIL boundary: no clk period' check-boundary FLAT_FUNC_SDC=func.sdc; \
	must_fail boundary-unreadable "^FAIL boundary: can't read" check-boundary "FLAT_FUNC_SDC=none.sdc ercolano.sdc"; \
	must_fail flat-no-period '^FAIL flat at SS in func: no clk period' check-flat FLAT_CORNERS=SS FLAT_FUNC_SDC=func.sdc; \
	exit $$status

# Drop-in of the 1.2 GHz speed grade: its LEF against release 1.1's, where only the MACRO name may differ
.PHONY: check-dropin check-dropin-placed check-dropin-bad
DROPIN_REFERENCE_LEF ?= build/views-eco1/ercolano.lef
DROPIN_LEF ?= build/views-fast/ercolano_fast.lef
DROPIN_WORK ?= $(CHECKS_WORK)/dropin
check-dropin:
	@mkdir -p $(DROPIN_WORK); log=$(DROPIN_WORK)/dropin.log; \
	python3 signoff/checks/dropin_check.py $(DROPIN_REFERENCE_LEF) $(DROPIN_LEF) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) ' $$log; \
	grep -qE '^(PASS|FAIL) drop-in:' $$log || { echo "FAIL drop-in: the script stopped, see $$log"; status=1; }; \
	exit $$status

# The same comparison before any routing, on LEF abstracts of release 1.0's and the grade's global placement
DROPIN_REFERENCE_ODB ?= $(GLOBAL_ODB)
DROPIN_ODB ?= $(FAST_GLOBAL_ODB)
check-dropin-placed:
	@work=$(CHECKS_WORK)/dropin-placed; mkdir -p $$work; rm -f $$work/*.lef; status=0; \
	for part in reference grade; do \
		if [ $$part = reference ]; then odb='$(DROPIN_REFERENCE_ODB)'; else odb='$(DROPIN_ODB)'; fi; \
		DROPIN_LEF_ODB=$$odb DROPIN_LEF_OUT=$$work/$$part.lef $(CHECK_OPENROAD) signoff/checks/dropin_lef.tcl \
			> $$work/$$part.log 2>&1 && test -s $$work/$$part.lef || \
			{ echo "FAIL drop-in: no LEF written from '$$odb', see $$work/$$part.log"; status=1; }; \
	done; \
	test $$status -eq 0 && $(MAKE) --no-print-directory -f $(CHECKS_TOP) check-dropin DROPIN_WORK=$$work \
		DROPIN_REFERENCE_LEF=$$work/reference.lef DROPIN_LEF=$$work/grade.lef

# The check must fail on the reference with one signal pin moved by one track of its layer, naming that pin
# alone, and on the reference cut off after 100 lines.
DROPIN_BAD_PIN ?= chain_in[0]
DROPIN_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
check-dropin-bad:
	@work=$(CHECKS_WORK)/dropin-bad; mkdir -p $$work; rm -f $$work/*.lef; status=0; \
	python3 tests/cases/dropin_moved_pin.py $(DROPIN_REFERENCE_LEF) $$work/moved.lef --pin '$(DROPIN_BAD_PIN)' \
		--tech-lef $(DROPIN_TECH_LEF) || exit 1; \
	head -n 100 $(DROPIN_REFERENCE_LEF) > $$work/cut.lef || exit 1; \
	for kind in moved cut; do \
		log=$$work/$$kind.log; \
		if $(MAKE) --no-print-directory -f $(CHECKS_TOP) check-dropin DROPIN_WORK=$$work/$$kind \
			DROPIN_LEF=$$work/$$kind.lef > $$log 2>&1; then \
			echo "FAIL the drop-in check passed the $$kind LEF, see $$log"; status=1; continue; \
		fi; \
		if [ $$kind = moved ]; then \
			named=$$(grep '^FAIL ' $$log | grep -v '^FAIL drop-in:' | grep -cF 'FAIL pin $(DROPIN_BAD_PIN) '); \
			others=$$(grep '^FAIL ' $$log | grep -v '^FAIL drop-in:' | grep -vcF 'FAIL pin $(DROPIN_BAD_PIN) '); \
			ok=$$([ $$named -gt 0 ] && [ $$others -eq 0 ] && echo 1); \
		else \
			ok=$$(grep -qF "FAIL drop-in: $$work/cut.lef: " $$log && echo 1); \
		fi; \
		if [ "$$ok" = 1 ]; then \
			echo "PASS the drop-in check fails on the $$kind LEF:"; grep '^FAIL ' $$log | sed 's/^/  /'; \
		else \
			echo "FAIL the drop-in check did not fail on the $$kind LEF as expected, see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

# All of them, each run even when one before it failed, and a count at the end
own-checks:
	@passed=0; failed=0; \
	for check in check-scan check-reset check-clock check-slvt check-views check-boundary check-abutment check-flat; do \
		if $(MAKE) --no-print-directory -f $(CHECKS_TOP) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "own-checks: make $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
