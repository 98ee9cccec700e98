# OpenROAD-flow-scripts settings for ercolano on asap7

ERCOLANO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export ERCOLANO_ROOT

export PLATFORM = asap7
export DESIGN_NAME = ercolano
export DESIGN_NICKNAME = ercolano

export VERILOG_FILES = $(addprefix $(ERCOLANO_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ERCOLANO_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(ERCOLANO_ROOT)/flow/repair.sdc

# Macros, from the platform where they lie
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis at the slow one, repair at both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and yosys' generic ABC pass give slow arithmetic on asap7, so both
# are off and the final ABC run maps everything for delay. The SDC's period is a variable, so ABC gets
# the clock here.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES 2
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Every module stays a module, however small, so each cell keeps its unit's name in the reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan, pins, macros, taps and grid
export PRE_FLOORPLAN_TCL = $(ERCOLANO_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ERCOLANO_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ERCOLANO_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(ERCOLANO_ROOT)/flow/pins.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(ERCOLANO_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(ERCOLANO_ROOT)/flow/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(ERCOLANO_ROOT)/flow/scan_stitch.tcl

# Slew repair aims 20% under the Liberty limit, because a net of 85 loads that the estimate put just under
# 320 ps came out at 334 ps once extracted.
export SLEW_MARGIN = 20

# Clock tree and later repair
# SLVT clock buffers, and the stock repair after the tree replaced by our own hook, which reads the SDC
# again on the built tree first. The hold margin covers the step from estimated to extracted wires.
export PRE_CTS_TCL = $(ERCOLANO_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(ERCOLANO_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(ERCOLANO_ROOT)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ERCOLANO_ROOT)/flow/route_post.tcl
