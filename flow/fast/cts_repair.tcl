# Repair on the built tree again, in a session of its own

# The clock tree hook repairs in the session that built the tree, and in trial 1 its last figures (setup
# +1.4 ps, hold +15.0 ps) were not what the same database read in a new session (setup -40.1 ps at SS,
# hold -33.8 ps at FF), both on paths launched from leaves that the hook had rebuilt. The timing graph of
# that session does not follow every change to the tree, so the repair is run once more from the saved
# database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Before the repair in a new session:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After the repair in a new session:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
