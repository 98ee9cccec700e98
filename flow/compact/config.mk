# OpenROAD-flow-scripts settings for the compact derivative, ercolano_compact (FLOW_VARIANT = compact)

# Release 1.0's settings, with the compact outline, its own macro and pin placement, and repair that also
# times the scan shift paths of release 1.1's mode files. Every other hook is release 1.0's, unchanged.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export PRE_FLOORPLAN_TCL = $(ERCOLANO_ROOT)/flow/compact/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ERCOLANO_ROOT)/flow/compact/macros.tcl
export POST_MACRO_PLACE_TCL = $(ERCOLANO_ROOT)/flow/compact/pins.tcl
export SDC_FILE = $(ERCOLANO_ROOT)/flow/compact/repair.sdc
export POST_CTS_TCL = $(ERCOLANO_ROOT)/flow/compact/cts_post.tcl

# Hold is built to 7 ps at FF after routing, 1 ps over the 6 ps target. Release 1.0 repaired to 10 ps on
# estimated wires and read +4.5 ps once extracted, so the margin is the target plus that 5.5 ps step and
# a little over 2 ps for the shift paths, which release 1.0 never repaired.
export HOLD_SLACK_MARGIN = 15
