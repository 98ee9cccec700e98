# Scan chains by clock gate and location: chains 0 to 6 in clk, chain 7 in hclk

set db [ord::get_db]
set block [ord::get_db_block]

source $::env(ERCOLANO_ROOT)/flow/common.tcl

# The clock gate nearest above a register, or the port for an ungated one
proc clock_gate {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock, with their clock gates and centres
set domains [dict create clk {} hclk {}]
set sources [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock_net]} {
    dict set sources $clock_net [list [clock_port $clock_net] [clock_gate $clock_net]]
  }
  lassign [dict get $sources $clock_net] port gate
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $gate]
}

# Position along a Hilbert curve over the die: any stretch of the order stays within a compact patch
set die [$block getDieArea]
set ::curve_origin [list [$die xMin] [$die yMin]]
set ::curve_step [expr {max([$die dx], [$die dy]) / 1024.0}]
proc curve_index {x y} {
  lassign $::curve_origin x0 y0
  set x [expr {min(1023, int(($x - $x0) / $::curve_step))}]
  set y [expr {min(1023, int(($y - $y0) / $::curve_step))}]
  set index 0
  for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# A gate's registers in halves across their longer side, down to 30 um (half perimeter), as the clock
# gates are cloned before the tree is built
proc gate_patches {members} {
  set span [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $members] < 8} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_patches [lrange $sorted 0 [expr {$half - 1}]]] [gate_patches [lrange $sorted $half end]]]
}

proc centre_index {members} {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
  return [curve_index $x $y]
}

# Registers of one clock gate stay together, so that a hop's launch and capture share the gate's branch
# of the tree, and follow the curve within each patch of the gate, so that most hops stay within one leaf.
# Gates come in the curve order of their centres, each run in whichever direction starts nearer the last
# register.
proc stitch_order {flops ports} {
  set groups [dict create]
  foreach flop $flops {
    lassign $flop inst x y gate
    dict lappend groups $gate [list $inst $x $y [curve_index $x $y]]
  }
  set keyed {}
  dict for {gate members} $groups {
    set patches [expr {$gate in $ports ? [list $members] : [gate_patches $members]}]
    set run {}
    foreach patch [lsort -integer -index 0 [lmap patch $patches {list [centre_index $patch] $patch}]] {
      lappend run {*}[lsort -integer -index 3 [lindex $patch 1]]
    }
    lappend keyed [list [centre_index $members] $run]
  }
  set order {}
  set last ""
  foreach group [lsort -integer -index 0 $keyed] {
    set members [lindex $group 1]
    if {$last ne ""} {
      lassign $last x y
      set head [lindex $members 0]
      set tail [lindex $members end]
      if {abs([lindex $tail 1] - $x) + abs([lindex $tail 2] - $y) < abs([lindex $head 1] - $x) + abs([lindex $head 2] - $y)} {
        set members [lreverse $members]
      }
    }
    foreach member $members { lappend order [lindex $member 0] }
    set last [lrange [lindex $members end] 1 2]
  }
  return $order
}

# Seven clk chains of equal count cut from one order, and the hclk chain
set chains {}
set clk_order [stitch_order [dict get $domains clk] {clk hclk}]
set count [llength $clk_order]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $clk_order [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend chains [stitch_order [dict get $domains hclk] {clk hclk}]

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
