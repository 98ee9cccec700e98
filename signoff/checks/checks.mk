# Own checks beside signoff: scan shift, reset, clock tree, SLVT share, views, view boundary, abutment and
# flat timing of two abutted copies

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
VIEW_LIB_PATTERN ?= $(CHECK_VIEWS)/ercolano_%s_late.lib
VIEW_EARLY_LIB_PATTERN ?= $(CHECK_VIEWS)/ercolano_%s_early.lib
VIEW_SHIFT_LIB_PATTERN ?= $(CHECK_VIEWS)/ercolano_shift_%s_late.lib
VIEW_SHIFT_EARLY_LIB_PATTERN ?= $(CHECK_VIEWS)/ercolano_shift_%s_early.lib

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

CHECKS_TOP := $(firstword $(MAKEFILE_LIST))
CHECK_OPENROAD := openroad -exit -no_init -threads 4
CHECK_STA := sta -no_init -no_splash -exit

.PHONY: own-checks check-scan check-reset check-clock check-slvt check-views check-boundary check-abutment check-flat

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

check-views:
	@mkdir -p $(CHECKS_WORK); log=$(CHECKS_WORK)/views.log; \
	CHECK_VIEWS=$(CHECK_VIEWS) VIEWS_CHECK_ODB=$(BOUNDARY_ODB) $(CHECK_OPENROAD) signoff/checks/views_check.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|  )' $$log; \
	grep -qE '^(PASS|FAIL) views' $$log || { echo "FAIL views: the script stopped, see $$log"; status=1; }; \
	exit $$status

check-boundary:
	@mkdir -p $(CHECKS_WORK)/boundary; log=$(CHECKS_WORK)/boundary/boundary.log; \
	BOUNDARY_ODB=$(BOUNDARY_ODB) VIEW_LIB_PATTERN=$(VIEW_LIB_PATTERN) VIEW_EARLY_LIB_PATTERN=$(VIEW_EARLY_LIB_PATTERN) \
		VIEW_SHIFT_LIB_PATTERN=$(VIEW_SHIFT_LIB_PATTERN) VIEW_SHIFT_EARLY_LIB_PATTERN=$(VIEW_SHIFT_EARLY_LIB_PATTERN) \
		VIEW_MODES='$(VIEW_MODES)' BOUNDARY_WORK=$(CHECKS_WORK)/boundary \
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
				ABUTMENT_WORK=$(CHECKS_WORK)/abutment FLOW_HOME=$(FLOW_HOME) \
				$(CHECK_OPENROAD) signoff/checks/abutment_check.tcl > $$log 2>&1 || status=1; \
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
			FLAT_ENDPOINTS='$(FLAT_ENDPOINTS)' FLAT_SHIFT_SDC='$(FLAT_SHIFT_SDC)' FLAT_WORK=$(CHECKS_WORK)/flat FLOW_HOME=$(FLOW_HOME) \
			$(CHECK_STA) signoff/checks/flat_check.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|NOTE|DELTA|  )' $$log; \
		for mode in func shift; do \
			grep -qE "^(PASS|FAIL) flat at $$corner in $$mode" $$log || { echo "FAIL flat at $$corner in $$mode: no verdict, see $$log"; status=1; }; \
		done; \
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
