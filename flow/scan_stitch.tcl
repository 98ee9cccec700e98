# Scan chains by location: chains 0 to 6 in clk, chain 7 in hclk

set db [ord::get_db]
set block [ord::get_db_block]

# The clock port behind a register, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan flops by clock, with their centres
set domains [dict create clk {} hclk {}]
set sources [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock_net]} {
    dict set sources $clock_net [clock_port $clock_net]
  }
  set port [dict get $sources $clock_net]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a group and down the east half, so both ends of a chain are near the south pins
proc chain_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach flop [concat $west $east] { lappend order [lindex $flop 0] }
  return $order
}

# Seven clk chains in strips of equal count from west to east
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [chain_order [lrange $clk_flops $first $last]]
}
lappend chains [chain_order [dict get $domains hclk]]

# A scan port gets a buffer of its own beside the pin
proc port_buffer {name port_net inner_net} {
  upvar db db block block
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_port_buffer_[string map {[ _ ] {}} $name]"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
}

# Whatever drove a scan output before (a tie cell, perhaps behind a port buffer) goes once it drives nothing
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set input "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch: scan_in, SI to QN from flop to flop, scan_out. SDFH has QN only, so each chain inverts at every stage.
set index 0
foreach chain $chains {
  if {![llength $chain]} { error "scan chain $index has no flops" }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} { $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"] }
  set previous [odb::dbNet_create $block "scan_in_$index"]
  port_buffer "scan_in\[$index\]" [$scan_in getNet] $previous
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $old
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  $scan_out connect $port_net
  port_buffer "scan_out\[$index\]" $port_net $previous
  puts "Scan chain $index: [llength $chain] flops"
  incr index
}

# The port buffers above and the placer's own buffers join the supply nets
global_connect
