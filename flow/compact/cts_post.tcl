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

# East chain registers on a branch of their own
# The tree builder hangs the leaves of the east chain registers (south-east corner, x = 93 um) on level-5
# buffers some 70 um north of them, and the long wires left those registers up to 35.5 ps after the west
# ones at SS in run compact-1, where the specification allows 30 (and +31 ps after the clock's mean, where
# it allows 30). Their leaves move to one new buffer in the middle of the band, fed from the net above
# their level-5 buffers, so the branch keeps its depth and loses the long wires.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc chain_registers {side} {
  set pattern [expr {$side eq "east" ? "u_chain/chain_out*" : "u_chain/chain_west*"}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 71} { error "expected 71 $side chain registers, found [llength $found]" }
  return $found
}

# Latency of a clock pin at the slow corner on the propagated clock, midway between its early and late
# arrival, in ps, as the own clock check counts it; "" when the pin has no such arrival
proc slow_latency {pin} {
  set found {}
  foreach edge {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $edge]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} { lappend found [$path arrival] }
    }
    $paths finish
  }
  if {![llength $found]} { return "" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2}]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Timing on estimated wires from the current placement
proc estimate_clock {} {
  estimate_parasitics -placement
  sta::arrivals_invalid
  worst_slack -max
}

# Mean latency of a side's chain registers, in ps
proc chain_latency {side} {
  set values {}
  foreach inst [chain_registers $side] {
    set value [slow_latency [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]]
    if {$value ne ""} { lappend values $value }
  }
  return [mean_of $values]
}

# Mean latency of every clk register, in ps: the own clock check holds each port register within 30 ps of it
proc clock_mean {} {
  set values {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set value [slow_latency $pin]
    if {$value ne ""} { lappend values $value }
  }
  return [mean_of $values]
}

set leaves {}
foreach inst [chain_registers east] {
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf ne "" && $leaf ni $leaves} { lappend leaves $leaf }
}
# The net above the leaves' level-5 buffers that feeds most of them
set feeds [dict create]
foreach leaf $leaves {
  set parent [driver_of [[$leaf findITerm A] getNet]]
  dict incr feeds [[$parent findITerm A] getNet]
}
set feed ""
dict for {net count} $feeds {
  if {$feed eq "" || $count > [dict get $feeds $feed]} { set feed $net }
}
estimate_clock
puts [format "East chain: %d leaves, %.1f ps after the west chain on estimated wires before" [llength $leaves] \
  [expr {[chain_latency east] - [chain_latency west]}]]

set xs {}
set ys {}
foreach leaf $leaves {
  set box [$leaf getBBox]
  lappend xs [$box xMin]
  lappend ys [$box yMin]
}
set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_chain_east]
set branch_net [odb::dbNet_create $block clknet_chain_east]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $feed
[$branch findITerm Y] connect $branch_net
foreach leaf $leaves {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $branch_net
}
$branch setLocation $x $y
$branch setPlacementStatus PLACED
global_connect
detailed_placement

# A delay buffer between a clock buffer and the net that feeds it, at the buffer's place
proc delay_ahead {inst name} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set source [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$delay findITerm A] connect $source
  $input disconnect
  $input connect $net
  [$delay findITerm Y] connect $net
  set box [$inst getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
}

# Then each side's mean is brought to the mean of every clk register on estimated wires, since the
# specification holds each port register within 30 ps of that mean: a delay buffer goes in front of the new
# branch, or in front of every west chain leaf, for a side whose mean comes more than 6 ps before the
# clock's. A side at or after the mean gets no delay. At most four rounds.
# Run compact-2 aimed the two sides at each other instead: its west delay stage put u_chain/chain_west[69]
# (placed at x = 59 um on one of the latest leaves of the block) 33.8 ps after the clock's mean at SS.
set west_leaves {}
foreach inst [chain_registers west] {
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf ne "" && $leaf ni $west_leaves} { lappend west_leaves $leaf }
}
for {set round 0} {$round < 4} {incr round} {
  estimate_clock
  set mean [clock_mean]
  set east [expr {[chain_latency east] - $mean}]
  set west [expr {[chain_latency west] - $mean}]
  puts [format "Chain sides against the clk mean of %.1f ps on estimated wires, round %d: east %+.1f ps, west %+.1f ps" \
    $mean $round $east $west]
  set delayed 0
  if {$east < -6.0} {
    delay_ahead $branch "clkbuf_chain_east_delay_$round"
    set delayed 1
  }
  if {$west < -6.0} {
    set index 0
    foreach leaf $west_leaves {
      delay_ahead $leaf "clkbuf_chain_west_delay_${round}_$index"
      incr index
    }
    set delayed 1
  }
  if {!$delayed} break
  global_connect
  detailed_placement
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
