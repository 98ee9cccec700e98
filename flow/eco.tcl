# ECO on the routed database: threshold-voltage swaps where extracted timing still fails

# The three flavours of an ASAP7 cell share every shape but the implant layer, so a swap leaves all wires
# as they are and needs no routing. A detailed route after inserted buffers reran the whole block here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Parasitics extracted by flow/eco_spef.tcl in a session of its own, since extraction drops the
# router's patches from the database that this stage writes; read once for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Hold is repaired to this margin (ps), and a cell is slowed only where setup keeps the larger one.
# Hold inside a block reads 4 to 6 ps worse in flat timing at the top than alone, hence 6 ps.
set hold_target 6.0
set setup_reserve 40.0

proc figures {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
    $label $setup [total_negative_slack -max] $hold $slews]
}

# The same cell one flavour faster or slower, or "" at the end of the range
proc flavour {inst step} {
  set order {R L SL}
  set cell [get_cells -quiet $inst]
  if {![llength $cell]} { return "" }
  set name [get_property $cell ref_name]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} { return "" }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $order $index]]
  if {![llength $cells]} { return "" }
  return [get_name [lindex $cells 0]]
}

proc output_setup_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Data cells of a path, from the launching register to the cell before the endpoint
proc data_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL"} break
    set name [get_full_name $inst]
    # A port's pin belongs to the top instance, which has no name and no flavour
    if {$name eq ""} continue
    if {$name ni $cells} { lappend cells $name }
    if {[get_name [$pin port]] eq "CLK"} break
  }
  return $cells
}

figures "before"
set swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set changed 0

  # Setup: every cell of a failing path one flavour faster
  # Paths are read into names first: a swap rebuilds the timing graph under the path objects.
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend failing [data_cells $path_end]
  }
  foreach inst [lsort -unique [concat {*}$failing]] {
    set faster [flavour $inst 1]
    if {$faster eq ""} continue
    replace_cell $inst $faster
    incr changed
  }

  # Hold: the data cell with the most setup slack one flavour slower, one for each failing endpoint a round
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
    lappend failing [data_cells $path_end]
  }
  foreach cells $failing {
    set best ""
    set best_slack $setup_reserve
    foreach inst $cells {
      if {[flavour $inst -1] eq ""} continue
      set slack [output_setup_slack $inst]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      replace_cell $best [flavour $best -1]
      incr changed
    }
  }

  # Slew: the driver of each net over its limit one flavour faster
  set drivers {}
  set report $::env(RESULTS_DIR)/5_4_eco_slew.txt
  report_check_types -max_slew -violators > $report
  set violators {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} { lappend violators $name }
  }
  close $file
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_full_name [$driver instance]]
      if {$inst ni $drivers} { lappend drivers $inst }
    }
  }
  foreach inst $drivers {
    set faster [flavour $inst 1]
    if {$faster eq ""} continue
    replace_cell $inst $faster
    incr changed
  }

  incr swaps $changed
  figures "round $round, $changed swaps"
  if {!$changed} break
}

puts "ECO: $swaps flavour swaps in all"
figures "after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
