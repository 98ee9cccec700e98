# A trial of the speed grade judged at placement or global route (TRIAL_STAGE: place or grt): the worst
# setup slack of each path family at SS, SLVT share, standard cell area, hold buffers and, at global route,
# overflow and a picture with the congestion map (TRIAL_PNG)

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TRIAL_STAGE)
if {$stage eq "place"} {
  load_design 3_place.odb 3_place.sdc
} elseif {$stage eq "cts"} {
  load_design 4_cts.odb 4_cts.sdc
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
}
source $::env(ERCOLANO_ROOT)/flow/fast/modes.tcl
set block [ord::get_db_block]

if {$stage eq "grt"} {
  source $::env(FASTROUTE_TCL)
  source $::env(ERCOLANO_ROOT)/flow/route.tcl
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt -verbose
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
select_mode func
if {$stage eq "place"} { unset_propagated_clock [all_clocks] }

# Cells among a glob pattern whose full names match a regular expression
proc cells_named {pattern expression} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $expression [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

proc clock_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "name == CLK"]
}

proc family {label args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "Trial family: $label, no path found"
    return
  }
  set path [lindex $paths 0]
  puts [format "Trial family: %-34s %7.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

puts [format "Trial: %s, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF (func)" $stage \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]

# Path families of the plan
set compare [cells_named u_lookup/decide_* {^u_lookup/decide_(key|tag0|tag1)\[}]
set tag_ends [list [cells_named u_lookup/* {^u_lookup/(lru|decide_tag0|decide_tag1|head_word)\[}] \
  [cells_named u_lookup/g_slot* {^u_lookup/g_slot\[[0-9]\]\.word}] [cells_named u_tag* {^u_tag[01]/.*u_macro$}]]
family "tag loop" -from [clock_pins $compare] -to [concat {*}$tag_ends]
family "tag loop to lru" -from [clock_pins $compare] -to [cells_named u_lookup/lru* {^u_lookup/lru\[}]
family "tag loop to decide_tag0/1" -from [clock_pins $compare] -to [cells_named u_lookup/decide_tag* {^u_lookup/decide_tag[01]\[}]
family "tag loop to head_word" -from [clock_pins $compare] -to [cells_named u_lookup/head_word* {^u_lookup/head_word\[}]
family "tag loop to slot words" -from [clock_pins $compare] -to [cells_named u_lookup/g_slot* {^u_lookup/g_slot\[[0-9]\]\.word}]
family "tag loop to tag macros" -from [clock_pins $compare] -to [cells_named u_tag* {^u_tag[01]/.*u_macro$}]

set clocks [get_ports {clk hclk}]
set data_inputs [get_ports -quiet {chain_in* ref_* shot_tready ahb_*}]
set data_outputs [get_ports -quiet {chain_out* ref_tready shot_* ahb_*}]
family "ports, inputs" -from $data_inputs
family "ports, outputs" -to $data_outputs
family "ports, shot_tready" -from [get_ports shot_tready]
family "ports, ref_tvalid" -from [get_ports ref_tvalid]
family "lane multiply" -to [cells_named u_lane* {^u_lane\[[0-9]\]\.u_dose_lane/(base_)?product}]
family "queue round trip" -from [clock_pins [cells_named u_lookup/queue_valid* {^u_lookup/queue_valid}]] \
  -to [cells_named u_lookup/* {^u_lookup/(read_pointer|head_word)\[}]
family "chain ports, inputs" -from [get_ports -quiet chain_in*]
family "chain ports, outputs" -to [get_ports -quiet chain_out*]
report_checks -path_delay max -corner slow -group_path_count 3 -format full -digits 1

# Cells: SLVT share, standard cell area and hold buffers
set cells 0
set slvt 0
set hold 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match {*_SL} [$master getName]]} { incr slvt }
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { incr hold }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Trial cells: %d, SLVT %d (%.1f%%), standard cell area %.1f um2, hold buffers %d" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $area $hold]

if {$stage eq "grt"} {
  save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Routing Congestion" true] [file normalize $::env(TRIAL_PNG)]
}
