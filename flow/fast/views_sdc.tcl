# Functional hand-off constraints of the 1.2 GHz speed grade

# As in views_liberty.tcl beside this file, the grade's period is set ahead of the released script's
# func.sdc and ercolano.sdc.
set ::env(VIEWS_MODE) func
source $::env(ERCOLANO_ROOT)/flow/fast/period.sdc
source $::env(ERCOLANO_ROOT)/flow/views_sdc.tcl
