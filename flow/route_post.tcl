# After global routing: detailed routing starts only with timing nearly met
# Global routing has already stopped with GRT-0116 if any overflow was left. A miss of more than 20 ps of
# setup or 5 ps of hold, as the flow times it, goes back to the tree and repair instead. The database is
# saved first either way.

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup [total_negative_slack -max] $hold]
report_design_area
if {$setup < -20.0 || $hold < -5.0} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  error [format "timing not near closure after global routing (setup %.1f ps, hold %.1f ps): no detailed routing" $setup $hold]
}
