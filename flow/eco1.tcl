# Release 1.1 hold ECO on release 1.0's routed database

# The parasitics are read ahead of the constraints, as sign-off reads them: the port budgets count from the
# register at the mean clock arrival, which the SDC picks from the timing it finds.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_0_start.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}
set ::clock_tree_built 1

# Targets in ps
# Hold inside a copy read at most 1.7 ps worse in flat timing of two abutted copies than in the block
# alone, so the target is 6 ps, the least the specification allows. The ECO repairs to 1 ps more, for the
# step from its own figures to sign-off's after routing.
set hold_target 7.0
# A cell is slowed, or a buffer put in front of an endpoint, only where this much setup slack stays.
set setup_reserve 40.0

# Modes
# Each mode's files are read as sign-off reads them, the mode file first. The block's SDC only sets values,
# so reading it again replaces the other mode's clocks and budgets.
proc select_mode {mode} {
  set flow $::env(ERCOLANO_ROOT)/flow
  unset -nocomplain ::clk_period ::hclk_period
  if {$mode eq "func"} {
    source $flow/func.sdc
    source $flow/ercolano.sdc
  } else {
    unset_case_analysis [get_ports scan_en]
    source $flow/eco1_shift.sdc
    source $flow/ercolano.sdc
    source $flow/eco1_scan_en.sdc
  }
  set_propagated_clock [all_clocks]
}
select_mode func

# OpenSTA's worst-slack tracker can keep a stale endpoint slack after replace_cell: release 1.0's ECO
# read -664.2 ps of setup on a scan input whose path had +432.7 ps. Arrivals are recomputed before every
# figure that steers or reports.
proc fresh_timing {} {
  sta::arrivals_invalid
}

proc figures {label} {
  foreach mode {func shift} {
    select_mode $mode
    fresh_timing
    foreach corner {slow fast} {
      set setup [expr {$mode eq "func" ? [format "setup WNS %.1f ps, TNS %.1f ps, " \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]] : ""}]
      puts [format "ECO %s in %s at %s: %shold WNS %.1f ps" $label $mode $corner $setup \
        [worst_slack -corner $corner -min]]
    }
  }
  select_mode func
}

# Class of a hold path: port, scan hop, SRAM input or functional
proc path_class {path_end} {
  set end [$path_end pin]
  set start [get_property $path_end startpoint]
  if {[$end is_top_level_port] || [$start is_top_level_port]} { return port }
  if {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} { return sram }
  if {[get_name [$end port]] eq "SI"} { return scan }
  return functional
}

proc hold_classes {label} {
  global hold_target
  foreach {mode corner} {func slow func fast shift slow shift fast} {
    select_mode $mode
    fresh_timing
    set counts [dict create port 0 scan 0 sram 0 functional 0]
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set class [path_class $path_end]
      dict incr counts $class
      set slack [get_property $path_end slack]
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    }
    dict for {class count} $counts {
      set text [expr {[dict exists $worst $class] ? [format ", worst %.1f ps" [dict get $worst $class]] : ""}]
      puts [format "ECO %s in %s at %s: %s, %d endpoints under %.1f ps%s" $label $mode $corner $class $count \
        $hold_target $text]
    }
  }
  select_mode func
}

# The three procedures below follow those of flow/eco.tcl, which belongs to release 1.0 and stays as released.
# The same cell one flavour faster (+1) or slower (-1), or "" at the end of the range
proc flavour {inst step} {
  set order {R L SL}
  set name [get_property [get_cells $inst] ref_name]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} { return "" }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $order $index]]
  if {![llength $cells]} { return "" }
  return [lindex $cells 0]
}

proc output_setup_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Data cells of a path, from the launching register or port to the cell before the endpoint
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

# The pin that an input port drives on a path, or "" on a path from a register. A path lists its pins
# from the endpoint back to the startpoint.
proc port_load {path_end} {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} { return "" }
  set on_path {}
  foreach pin [[$path_end path] pins] { lappend on_path [get_full_name $pin] }
  set index [lsearch -exact $on_path [get_full_name $start]]
  if {$index == [llength $on_path] - 1 && $index > 0} { return [lindex $on_path [expr {$index - 1}]] }
  if {$index == 0 && [llength $on_path] > 1} { return [lindex $on_path 1] }
  error "no load of port [get_full_name $start] on the path to [get_full_name [$path_end pin]]"
}

figures "before"
hold_classes "before"

# Incremental global routing follows every change from here on
source $::env(FASTROUTE_TCL)
source $::env(ERCOLANO_ROOT)/flow/route.tcl
global_route -start_incremental

# Fixes, a round at a time
# Each endpoint under the target gets one change a round: the data cell with the most setup slack one
# flavour slower, or, where no cell can be slowed, a buffer in front of the endpoint.
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set block [ord::get_db_block]
set swaps 0
set buffers {}
set changed_nets {}
for {set round 1} {$round <= 6} {incr round} {
  set failing [dict create]
  foreach {mode corner} {func fast func slow shift fast shift slow} {
    select_mode $mode
    fresh_timing
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [$path_end pin]]
      if {[dict exists $failing $end]} continue
      dict set failing $end [list [data_cells $path_end] [port_load $path_end]]
    }
  }
  select_mode func
  fresh_timing
  if {![dict size $failing]} break

  # Setup slacks below are read in the functional mode. A pin that only the shift mode times (a scan
  # enable) has nanoseconds of setup to spare at the shift clock.
  set changes 0
  set buffered {}
  dict for {end causes} $failing {
    lassign $causes cells port_load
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
      incr swaps
      incr changes
      continue
    }

    # A buffer goes in front of an input pin with setup to spare, never of an output port. On a path from
    # an input port it goes on the port's own net, ahead of the port buffer, so the tree behind that buffer
    # keeps its wires. Buffering the scan enables on a scan_en branch instead changed 33-pin nets, and
    # the router then found no access point on another pin of the branch (DRT-1231).
    set load [expr {$port_load ne "" ? $port_load : $end}]
    if {$load in $buffered} continue
    set pin [get_pins -quiet $load]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_reserve} continue
    lappend changed_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    set index [expr {[llength $buffers] / 2}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name eco1_hold_$index -net_name eco1_hold_net_$index
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend buffers [sta::sta_to_db_inst [$driver instance]] [sta::sta_to_db_inst [$pin instance]]
    lappend changed_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    lappend buffered $load
    incr changes
  }
  puts "ECO round $round: [dict size $failing] endpoints under $hold_target ps, $changes changes"
  if {!$changes} break
}
puts "ECO: $swaps flavour swaps, [expr {[llength $buffers] / 2}] buffers"

# Buffers in the place of fillers
# Each buffer takes the place of the nearest filler or decap that is wide enough, in the same row, so no
# placed cell moves.
set buffer_master [[ord::get_db] findMaster [get_name $buffer_cell]]
set taken {}
set dbu [$block getDbUnitsPerMicron]
foreach {inst owner} $buffers {
  lassign [$owner getLocation] x y
  set best ""
  set best_distance 1e12
  foreach candidate [$block getInsts] {
    set master [$candidate getMaster]
    if {![string match FILLER_* [$candidate getName]] || [$master getWidth] < [$buffer_master getWidth]} continue
    lassign [$candidate getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance && [$candidate getName] ni $taken} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no filler wide enough for [$inst getName]" }
  lappend taken [$best getName]
  set location [$best getLocation]
  set orient [$best getOrient]
  odb::dbInst_destroy $best
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  puts [format "ECO: %s at (%.3f, %.3f) um for %s, %.3f um away" [$inst getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$owner getName] \
    [expr {$best_distance / double($dbu)}]]
}
# The fillers and decaps come out until the router is done, as they were when release 1.0 was routed: a
# decap's M1 obstruction beside a cell changes the router's pin access there. With them in place the router
# read over a thousand markers over the whole die and found no access point on a scan-enable pin 20 um
# from any change (DRT-1231).
remove_fillers
check_placement -verbose

figures "after changes"
hold_classes "after changes"

# Routing of the changed nets
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco1_congestion.rpt

# Every signal wire comes out and the block is routed again from its guides, release 1.0's for the
# nets that did not change. The router could not route a few nets into 1.0's wires: with only the
# changed nets guided, and even with one untouched net guided on the unchanged database, its first
# iteration read over a thousand markers across the die and then found no access point on
# u_lookup/last_key[44]/SE (DRT-1231), a pin that no change touches.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco1_grt.odb
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1 \
  {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco1_antennas.log
if {![design_is_routed]} { error "the ECO left unrouted nets" }

# Fillers and decaps again, as the flow's fill stage puts them after routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Extracted timing after routing
# Extraction drops the router's patches from the database in memory, so it runs only after the database
# is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco1_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco1_routed.spef
}
figures "after routing"
hold_classes "after routing"
