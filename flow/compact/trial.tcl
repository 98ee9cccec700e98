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
# The chain's crossing: the west chain registers (u_chain/chain_west) to the east ones (u_chain/chain_east),
# and the ports on either side
foreach {label from to} [list \
    "chain_in to u_chain/chain_west" [get_ports chain_in*] [get_cells -quiet {u_chain/chain_west*}] \
    "u_chain/chain_west to u_chain/chain_east" [register_pins {u_chain/chain_west*} CLK] [get_cells -quiet {u_chain/chain_east*}] \
    "u_chain/chain_east to chain_out" [register_pins {u_chain/chain_east*} CLK] [get_ports chain_out*]] {
  set path [find_timing_paths -path_delay max -corner slow -from $from -to $to]
  puts [format "Trial: %s, setup %.1f ps at SS" $label [get_property $path slack]]
}

# Picture: the placement with the routing congestion map over it
if {[ord::openroad_gui_compiled]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::fit
  save_image -resolution 0.2 [file normalize $::env(TRIAL_PNG)]
}
