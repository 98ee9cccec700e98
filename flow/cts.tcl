# Before the clock tree: SRAM clock pins off the clk net, clock wires on M5

set block [ord::get_db_block]

# East chain registers to the east edge, then a legal placement for the tree to start from
source $::env(ERCOLANO_ROOT)/flow/chain_east.tcl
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
