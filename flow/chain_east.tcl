# East chain registers beside their chain_out pins

# The wire from a west chain register to its east twin and on to the chain_out pin is one straight line,
# so wirelength alone leaves the east register anywhere along it, and global placement spread them from
# x = 41 to 107 um. They set chain_out's timing across the seam, so each goes to its pin's height at the
# east edge, with the inverters and buffers between it and the pin. Legalization follows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round(3.0 * $dbu)}]

set moved 0
for {set bit 0} {$bit < 71} {incr bit} {
  set bterm [$block findBTerm "chain_out\[$bit\]"]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Back from the pin through buffers and inverters to the register
  set net [$bterm getNet]
  set column 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "chain_out\[$bit\] has no driving register" }
    set master [$driver getMaster]
    incr column
    set x [expr {[$core xMax] - $column * $depth}]
    $driver setLocation [expr {$x - [$master getWidth]}] [expr {$pin_y - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    incr moved
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {![string match "*chain_out*" [$driver getName]]} {
    error "chain_out\[$bit\] is driven by [$driver getName], not an east chain register"
  }
}
puts "East chain: $moved cells moved beside the chain_out pins"
