# Hand-off views of the routed block: LEF abstract, netlist and the chain pin order

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $views/ercolano.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/ercolano.v

# Chain pin order
# Each bit's layer and its offset from the die's south edge. chain_in is on the west edge and chain_out on
# the east edge at the same offsets, so abutted copies meet bit for bit.
set order [open $views/ercolano_chain_pins.txt w]
puts $order "# Load chain pins of ercolano, written by flow/views.tcl from the routed database"
puts $order [format "# %-14s %-5s %-6s %s" port edge layer "offset_um (from the die's south edge, pin centre)"]
foreach name {chain_in chain_out} {
  for {set bit 0} {$bit < 71} {incr bit} {
    set bterm [$block findBTerm "$name\[$bit\]"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set edge [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "other")}]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
    puts $order [format "%-16s %-5s %-6s %.3f" "$name\[$bit\]" $edge [[$box getTechLayer] getName] $offset]
  }
}
close $order
