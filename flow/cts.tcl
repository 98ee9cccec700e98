# Before the clock tree: SRAM clock pins off the clk net, clock wires on M5

set block [ord::get_db_block]

# East chain registers to the east edge
source $::env(ERCOLANO_ROOT)/flow/chain_east.tcl

# Clock gates cloned by location
# One gate serves each enable, and the lookup's slot words, the lanes and the emitter's fill registers spread
# their gated registers over up to 125 um. The builder then ends such a subtree in long leaves, whose clock
# slew at TT came out over the limit. Each gate's registers are cut in halves across their longer side
# until a group spans at most 30 um (half perimeter), and every group but the first gets a copy of the gate
# at its centre, on the same clock, enable and test enable.
set dbu [$block getDbUnitsPerMicron]
set group_span [expr {30 * $dbu}]

proc sink_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [sink_groups [lrange $sorted $half end] $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set cloned 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] == 0} continue
  set index 0
  foreach group [sink_groups $sinks $group_span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr cloned
    }
    incr index
  }
}
puts "Clock gates: [llength $gates], clones added: $cloned"
global_connect

# A legal placement for the tree to start from
detailed_placement

set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins
# The tree builder would put the nine 25 fF pins on a macro tree of their own, far from the registers'
# arrival, so they leave the net here and get a buffer each after the tree (cts_post.tcl).
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on the clk port's net"
    }
    $iterm disconnect
    lappend detached "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $detached] != 9} {
  error "expected nine SRAM clock pins, found [llength $detached]: $detached"
}
puts "SRAM clock pins off the tree: $detached"

# Clock wires
# The platform's clock estimate (51 ohm/um) is a low layer's. The tree is routed on M5 and above, which has
# about 19 ohm/um, so the builder and the repair that follows see M5's figures.
set_wire_rc -clock -layer M5
