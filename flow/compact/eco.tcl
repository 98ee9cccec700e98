# Last fix on the routed database of the compact derivative: threshold-voltage swaps where extracted timing
# still misses, in both modes

# The three flavours of an ASAP7 cell share every shape but the implant layer, so a swap leaves all wires as
# they are and needs no routing. Hold is held to 7 ps at SS and FF in func and in shift, 1 ps over the 6 ps
# target, setup to 0 at SS in func, and signal slew to Liberty's limit.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
source $::env(ERCOLANO_ROOT)/flow/compact/modes.tcl

# Parasitics extracted by flow/eco_spef.tcl in a session of their own, since extraction drops the router's
# patches from the database that this stage writes; read for each corner by name
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set hold_target 7.0
# A cell is slowed only where functional setup keeps this much slack (ps).
set setup_reserve 40.0

proc figures {label} {
  foreach mode {func shift} {
    select_mode $mode
    foreach corner {slow fast} {
      set setup [expr {$mode eq "func" ? [format "setup WNS %.1f ps, TNS %.1f ps, " \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]] : ""}]
      puts [format "ECO %s in %s at %s: %shold WNS %.1f ps" $label $mode $corner $setup [worst_slack -corner $corner -min]]
    }
  }
  select_mode func
  puts [format "ECO %s: %d slew violations" $label [sta::max_slew_violation_count]]
}

# The same cell one flavour faster (+1) or slower (-1), or "" at the end of the range
proc flavour {inst step} {
  set order {R L SL}
  set cell [get_cells -quiet $inst]
  if {![llength $cell]} { return "" }
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base vt]} { return "" }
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

# Data cells of a path, from the launching register to the cell before the endpoint. A port's pin belongs
# to the top instance, which has no name and no flavour.
proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL"} break
    set name [get_full_name $inst]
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

  # Setup in func at SS: every cell of a failing path one flavour faster. Paths are read into names first,
  # since a swap rebuilds the timing graph under the path objects.
  select_mode func
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 200 \
                      -endpoint_path_count 1] {
    lappend failing [data_cells $path_end]
  }
  foreach inst [lsort -unique [concat {*}$failing]] {
    set faster [flavour $inst 1]
    if {$faster eq ""} continue
    replace_cell $inst $faster
    incr changed
  }

  # Hold in both modes at both corners: for each endpoint under the target, the data cell with the most
  # functional setup slack one flavour slower. A cell that only shift times (on a scan hop or the scan_en
  # tree) has nanoseconds of setup at the shift clock, but its functional slack is the one that counts.
  set failing [dict create]
  foreach {mode corner} {func fast shift fast func slow shift slow} {
    select_mode $mode
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_full_name [$path_end pin]]
      if {![dict exists $failing $end]} { dict set failing $end [data_cells $path_end] }
    }
  }
  select_mode func
  dict for {end cells} $failing {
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
  set report $::env(RESULTS_DIR)/5_4_eco_slew.txt
  report_check_types -max_slew -violators > $report
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_full_name [$driver instance]]
      if {$inst ni $drivers} { lappend drivers $inst }
    }
  }
  close $file
  foreach inst $drivers {
    set faster [flavour $inst 1]
    if {$faster eq ""} continue
    replace_cell $inst $faster
    incr changed
  }

  incr swaps $changed
  puts "ECO round $round: [dict size $failing] hold endpoints under $hold_target ps, $changed swaps"
  if {!$changed} break
}

puts "ECO: $swaps flavour swaps in all"
figures "after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
