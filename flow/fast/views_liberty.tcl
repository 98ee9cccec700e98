# Functional Liberty views of the 1.2 GHz speed grade at one corner (VIEWS_CORNER: SS, TT or FF)

# The released script reads func.sdc and ercolano.sdc, and ercolano.sdc keeps a clk period that was set
# before it, so the grade's period goes first.
source $::env(ERCOLANO_ROOT)/flow/fast/period.sdc
source $::env(ERCOLANO_ROOT)/flow/views_liberty.tcl
