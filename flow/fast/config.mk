# OpenROAD-flow-scripts settings for the 1.2 GHz speed grade, ercolano_fast (FLOW_VARIANT = fast)

# Release 1.0's settings and outline, synthesized again at 833 ps, with repair that also times the scan
# shift paths as the compact derivative's does. Hooks that differ from release 1.0's are in flow/fast/.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Synthesis maps for delay at the grade's period
export ABC_CLOCK_PERIOD_IN_PS = 833
export SDC_FILE = $(ERCOLANO_ROOT)/flow/fast/repair.sdc

# Hold is built to 7 ps at FF after routing, as for the compact derivative (see flow/compact/config.mk)
export HOLD_SLACK_MARGIN = 15

# Clock tree hook at the grade's period
export POST_CTS_TCL = $(ERCOLANO_ROOT)/flow/fast/cts_post.tcl
