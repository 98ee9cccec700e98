# Hand-off constraints of one mode (VIEWS_MODE: func or shift) on the routed block

set mode $::env(VIEWS_MODE)
read_db $::env(VIEWS_ODB)
source $::env(ERCOLANO_ROOT)/signoff/checks/corner_libs.tcl
read_corner_libs SS
read_spef $::env(VIEWS_SPEF)

# Port budgets refer to the register nearest the tree's mean arrival. write_sdc names that register's
# clock pin, so the written file needs neither the routed tree nor the sign-off helper to be read.
set ::clock_tree_built 1
source $::env(ERCOLANO_ROOT)/flow/$mode.sdc
source $::env(ERCOLANO_ROOT)/flow/ercolano.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_DIR)/ercolano_$mode.sdc
