# After the clock tree: release 1.0's hook, then a second repair with the scan_en budget of the compact
# derivative's constraints

# flow/cts_post.tcl hangs the SRAM clock pins, splits long leaves, balances the gated branches and repairs
# against release 1.0's constraints, which it reads again by name. This hook then reads the derivative's
# own constraints (flow/compact/repair.sdc: release 1.0's and a budget for scan_en) and repairs again, so
# that the scan_en tree is repaired too and the later stages inherit those constraints from this one.
# The scan_en budget in the constraints that this stage starts from was counted from ideal clocks, at the
# clocks' edges, and release 1.0's hook reads again only the budgets that its own constraints set. Left in,
# it put scan_en 175 ps ahead of every register on the built tree, and the first repair took 8,777 scan
# enables for hold misses. It is taken off until the derivative's constraints are read on the built tree.
foreach clock {clk hclk} {
  unset_input_delay -clock [get_clocks $clock] [get_ports scan_en]
}
source $::env(ERCOLANO_ROOT)/flow/cts_post.tcl

source $::env(ERCOLANO_ROOT)/flow/compact/repair.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Before the repair with the scan_en budget:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After the repair with the scan_en budget:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
