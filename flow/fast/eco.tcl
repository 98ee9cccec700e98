# Last fix on the routed database of the speed grade: threshold-voltage swaps of data cells where extracted
# timing still misses, in both modes

# The three flavours of an ASAP7 cell share every shape but the implant layer, so a swap leaves every wire as
# it is and needs no routing. Registers, clock gates and the cells of the clock trees are never swapped.
# Hold is held to 7 ps at SS and FF in func and in shift, 1 ps over the 6 ps target, setup to 0 at SS in
# func, and signal slew to Liberty's limit. ECO_PROBE=1 runs the rounds on the global-route database (or on
# ECO_PROBE_ODB) with estimated parasitics and writes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
set probe [expr {[info exists ::env(ECO_PROBE)] && $::env(ECO_PROBE)}]

# The libraries and the database without the flow's constraints, so that each mode is read from its own files
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$probe} {
  read_db [expr {[info exists ::env(ECO_PROBE_ODB)] ? $::env(ECO_PROBE_ODB) : "$::env(RESULTS_DIR)/5_1_grt.odb"}]
} else {
  read_db $::env(RESULTS_DIR)/5_4_routed.odb
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(ERCOLANO_ROOT)/flow/fast/modes.tcl

# Parasitics extracted by flow/eco_spef.tcl in a session of their own, since extraction drops the router's
# patches from the database that this stage writes; read for each corner by name
# The probe writes the global routes' parasitics out and reads them back, so that a swap keeps every other
# net's parasitics, as extracted ones are kept.
if {$probe} {
  source $::env(ERCOLANO_ROOT)/flow/route.tcl
  global_route -allow_congestion
  set spef $::env(RESULTS_DIR)/5_4_eco_probe.spef
  file delete -force {*}[glob -nocomplain [file rootname $spef]*.spef]
  estimate_parasitics -global_routing -spef_file $spef
  foreach corner {slow fast} {
    set file [lindex [lsort [glob -nocomplain [file rootname $spef]*$corner*.spef]] 0]
    if {$file eq ""} { set file $spef }
    puts "ECO probe: $corner parasitics from [file tail $file]"
    read_spef -corner $corner $file
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}

set hold_target 7.0
# Setup is repaired up to this slack (ps). A probe may raise it, so that its rounds have swaps to make.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0.0}]
# A cell is slowed only where functional setup keeps this much slack, and made faster only where hold in
# both modes keeps this much over the target (ps). One flavour step moves a cell's delay by a few ps.
set setup_reserve 40.0
set hold_reserve 8.0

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

# Registers, clock gates and clock tree cells, by name, never swapped
set fixed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master] || [[$inst getMaster] isBlock]} {
    dict set fixed [$inst getName] 1
  }
}
puts "ECO: [dict size $fixed] registers, clock gates, clock tree cells and macros left alone"

# The same cell one flavour faster (+1) or slower (-1), or "" at the end of the range or for a fixed cell
proc flavour {inst step} {
  if {[dict exists $::fixed $inst]} { return "" }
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

proc output_slack {inst which} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
    set slack [get_property $pin $which]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cells of a list whose worst hold slack at their outputs, over both modes, keeps the reserve over the
# target; func is read last
proc hold_allows {insts} {
  set worst [dict create]
  foreach mode {shift func} {
    select_mode $mode
    foreach inst $insts {
      set slack [output_slack $inst slack_min]
      if {![dict exists $worst $inst] || $slack < [dict get $worst $inst]} { dict set worst $inst $slack }
    }
  }
  set allowed {}
  dict for {inst slack} $worst {
    if {$slack >= $::hold_target + $::hold_reserve} { lappend allowed $inst }
  }
  return $allowed
}

# Each cell one flavour faster, where hold at its outputs keeps the reserve over the target in both modes. A
# faster cell also changes the load on the net that drives it, and so the hold of paths that never pass
# through it, so the swaps are undone from the last one until functional hold at FF is no worse than
# before them, or keeps the reserve. Data paths have the same hold in both modes, so func stands for both
# here, and each round's figures give shift as well. Returns the count kept.
proc swap_faster {insts} {
  set candidates [hold_allows $insts]
  set floor [expr {min([worst_slack -corner fast -min], $::hold_target + $::hold_reserve)}]
  set swapped {}
  foreach inst $candidates {
    set cell [get_property [get_cells $inst] ref_name]
    replace_cell $inst [flavour $inst 1]
    lappend swapped [list $inst $cell]
  }
  while {[llength $swapped] && [worst_slack -corner fast -min] < $floor} {
    lassign [lindex $swapped end] inst cell
    replace_cell $inst $cell
    set swapped [lrange $swapped 0 end-1]
  }
  return [llength $swapped]
}

# Data cells of a path after the launching register, up to the cell before the endpoint. A port's pin belongs
# to the top instance, which has no name and no flavour.
proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL"} break
    set name [get_full_name $inst]
    if {$name eq "" || [dict exists $::fixed $name]} continue
    if {$name ni $cells} { lappend cells $name }
  }
  return $cells
}

figures "before"
set swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set changed 0

  # Setup in func at SS: every data cell of a failing path one flavour faster, where hold allows. Paths are
  # read into names first, since a swap rebuilds the timing graph under the path objects.
  select_mode func
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 200 \
                      -endpoint_path_count 1] {
    lappend failing [data_cells $path_end]
  }
  set faster {}
  foreach inst [lsort -unique [concat {*}$failing]] {
    if {[flavour $inst 1] ne ""} { lappend faster $inst }
  }
  incr changed [swap_faster $faster]

  # Hold in both modes at both corners: for each endpoint under the target, the data cell with the most
  # functional setup slack one flavour slower. A cell that only shift times has nanoseconds of setup at
  # the shift clock, but its functional slack is the one that counts.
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
      set slack [output_slack $inst slack_max]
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

  # Slew: the driver of each net over its limit one flavour faster, where hold allows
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
  set faster {}
  foreach inst $drivers {
    if {[flavour $inst 1] ne ""} { lappend faster $inst }
  }
  incr changed [swap_faster $faster]

  incr swaps $changed
  puts "ECO round $round: [dict size $failing] hold endpoints under $hold_target ps, $changed swaps"
  figures "round $round"
  if {!$changed} break
}

puts "ECO: $swaps flavour swaps in all"
figures "after"
if {!$probe} { orfs_write_db $::env(RESULTS_DIR)/5_route.odb }
