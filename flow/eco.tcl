# ECO on the routed database: repair what extracted timing still shows, and route only what changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners
# The SPEF is read once for each corner, since a single read leaves the fast corner's hold some ps off.
proc extract_both {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc figures {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
    $label $setup [total_negative_slack -max] $hold $slews]
  return [expr {$setup < 0 || $hold < 0 || $slews > 0}]
}

extract_both 5_4_eco_before
if {![figures "before"]} {
  puts "ECO: nothing to repair, the routed database stands"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Pins of every net before the edits
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins]

# Repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -hold -setup_margin 0 -hold_margin 4 -repair_tns 100
detailed_placement
check_placement -verbose

# Each net whose pins moved, changed or are new loses its wires, so the router redoes it whole.
set rerouted 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: wires removed from $rerouted changed nets"
global_route -end_incremental

# Detailed routing of the changed nets, then fillers and supplies again
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_both 5_4_eco_after
figures "after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
