# After the clock tree: SRAM clock buffers, port budgets on the built tree, repair, legal placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Buffers and inverters of the clk tree, from the port down, with the gated branches left out
proc ungated_tree {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found $inst
      lappend nets $output
    }
  }
  return $found
}

# A leaf drives a register's clock pin directly
proc is_leaf {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins
# Each pin gets a buffer of its own, a sibling of the nearest leaf of the ungated tree: it hangs on the
# same parent net, so it sits at the leaves' depth, and no register shares its 25 fF load.
set leaves {}
foreach inst [ungated_tree $clock_net] {
  if {[is_leaf $inst]} { lappend leaves $inst }
}
puts "clk tree: [llength $leaves] ungated leaves"

set hung 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk} || [$iterm getNet] ne "NULL"} continue
    lassign [centre [$iterm getBBox]] pin_x pin_y

    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [centre [$leaf getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set parent [[$nearest findITerm A] getNet]

    set name "clkbuf_sram_[string map {/ _ . _} [$inst getName]]_$pin"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    [$buffer findITerm A] connect $parent
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net

    # Beside the pin, on the logic's side of the macro's keep-out; legalization moves it onto a row.
    set macro_box [$inst getBBox]
    set halo [expr {round(4.5 * [$block getDbUnitsPerMicron])}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - $halo - [[$nearest getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on %s, beside leaf %s (%.1f um away)" [$inst getName] $pin $name [$nearest getName] \
      [expr {double($best) / [$block getDbUnitsPerMicron]}]]
    incr hung
  }
}
if {$hung != 9} {
  error "expected nine SRAM clock pins without a net, found $hung"
}
global_connect
detailed_placement

# Long leaves split in two
# The lookup's slot words are spread over the whole unit, and their gated subtrees end in leaves of nine
# registers across 60 um. Such a leaf gave 62 ps of clock slew at TT against the 60 allowed. A leaf whose
# registers span more than 30 um (half perimeter) gets a twin on the same parent net, and each buffer
# drives the registers on its side of the median, from their centre.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set leaf_net [[$inst findITerm Y] getNet]
  if {$leaf_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [centre [[$iterm getInst] getBBox]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 4 || [llength $sinks] != [llength [$leaf_net getITerms]] - 1} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 30 * [$block getDbUnitsPerMicron]} continue

  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
  set twin_net [odb::dbNet_create $block "[$leaf_net getName]_split"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach sink [lrange $sorted $half end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach buffer [list $inst $twin] group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr split
}
puts "Split $split long clock leaves"
global_connect
detailed_placement

# Gated branches against the free registers
# The builder gives the big gated groups (the lookup's slots, the emitter's fill registers, the lanes)
# shallower trees, which left them some 30 ps early at SS and turned thousands of scan hops into hold
# repairs. A buffer ahead of such a gate delays its whole branch.
set_propagated_clock [all_clocks]

# Latency of a clock pin at the slow corner in ps, midway between its early and late arrival
proc slow_latency {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} { lappend found [$path arrival] }
    }
    $paths finish
  }
  if {![llength $found]} { return "" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2}]
}

# Register clock pins below a net, through buffers and inverters, stopping at clock gates
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

proc mean_latency {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set value [slow_latency [dict get $::register_clock_pins [string map {\\ ""} $name]]]
    if {$value eq ""} continue
    set total [expr {$total + $value}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$total / $count}]
}

set ::register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::register_clock_pins [string map {\\ ""} [get_full_name $pin]] $pin
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# Each round puts one more buffer ahead of every gate whose registers are still early by over 8 ps.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set added 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  worst_slack -max
  set target [mean_latency [registers_below $clock_net]]
  set early {}
  foreach gate $gates {
    set mean [mean_latency [registers_below [[$gate findITerm GCLK] getNet]]]
    if {$mean ne "" && $target - $mean > 8.0} { lappend early [list $gate [expr {$target - $mean}]] }
  }
  puts [format "Balance round %d: free registers at %.1f ps, %d gated branches early" $round $target [llength $early]]
  if {![llength $early]} break
  foreach item $early {
    lassign $item gate deficit
    set clock_pin [$gate findITerm CLK]
    set source [$clock_pin getNet]
    set name "clkbuf_balance_${added}"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "Balance: $added buffers ahead of clock gates"
global_connect
detailed_placement

# Port budgets against the built tree
# The SDC is read again so that at_mean_arrival picks its reference registers on the propagated clocks.
set ::clock_tree_built 1
source $::env(ERCOLANO_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area
