# Judging a floorplan trial at global route: overflow, a picture with the congestion map, the tag loop's
# slack and the chain's crossing (TRIAL_PNG names the picture)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(ERCOLANO_ROOT)/flow/compact/modes.tcl

# Global routing again from the saved database, for its overflow and congestion map
source $::env(FASTROUTE_TCL)
source $::env(ERCOLANO_ROOT)/flow/route.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt -verbose
estimate_parasitics -global_routing

select_mode func
puts [format "Trial: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF (func)" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
proc register_pins {pattern pin} {
  return [get_pins -quiet [lmap cell [get_cells -quiet $pattern] { format %s/%s [get_full_name $cell] $pin }]]
}
set tag_loop [find_timing_paths -path_delay max -corner slow \
  -from [register_pins {u_lookup/decide_key*} CLK] -to [get_cells -quiet {u_lookup/lru*}]]
puts [format "Trial: tag loop u_lookup/decide_key to u_lookup/lru, setup %.1f ps at SS" [get_property $tag_loop slack]]
report_checks -path_delay max -corner slow -from [register_pins {u_lookup/decide_key*} CLK] \
  -to [get_cells -quiet {u_lookup/lru*}] -format full -digits 1
# The chain's crossing: the west chain registers (u_chain/chain_west) to the east ones (named u_chain/chain_out),
# and the ports on either side
foreach {label from to} [list \
    "chain_in to u_chain/chain_west" [get_ports chain_in*] [get_cells -quiet {u_chain/chain_west*}] \
    "u_chain/chain_west to the east chain registers" [get_cells -quiet {u_chain/chain_west*}] [get_cells -quiet {u_chain/chain_out*}] \
    "the east chain registers to chain_out" [get_cells -quiet {u_chain/chain_out*}] [get_ports chain_out*]] {
  set path [find_timing_paths -path_delay max -corner slow -from $from -to $to]
  if {![llength $path]} {
    puts "Trial: $label, no path found"
    continue
  }
  puts [format "Trial: %s, setup %.1f ps at SS" $label [get_property $path slack]]
}

# Picture: the routing congestion map over the block, supply nets hidden
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] [file normalize $::env(TRIAL_PNG)]
