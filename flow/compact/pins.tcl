# Pin placement of the compact derivative: chain west to east below the shot banks, shots north, the rest south

# Where the reference input enters the south edge: west of u_density, between the corner and the macro's
# keep-out, or east of it, ahead of the test pins
set ref_side west

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {name high low} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc macro_in {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro u_macro inside $wrapper"
}

# Spread pins from one point of an edge to another at a whole number of routing tracks apart, centred
proc place_along {pins edge layer from to} {
  upvar dbu dbu die die tech tech block block
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set step [expr {max(1, ($to - $from) / [llength $pins] / $pitch) * $pitch}]
  set start [expr {($from + $to - ([llength $pins] - 1) * $step) / 2}]
  set start [expr {$first + round(double($start - $first) / $pitch) * $pitch}]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set depth 0.240
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { set x [$die xMin]; set y $along; set size [list $depth $width] }
      east  { set x [$die xMax]; set y $along; set size [list $depth $width] }
      south { set x $along; set y [$die yMin]; set size [list $width $depth] }
      north { set x $along; set y [$die yMax]; set size [list $width $depth] }
    }
    place_pin -pin_name $pin -layer $layer -pin_size $size -force_to_die_boundary \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
}

set halo [expr {round(4.0 * $dbu)}]
set density [[macro_in u_density] getBBox]
set shot0 [[macro_in u_shot0] getBBox]
set dose0 [[macro_in u_dose0] getBBox]
set dose1 [[macro_in u_dose1] getBBox]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]

# Load chain: in on the west edge below shot bank 0, out on the east edge at the same heights, so abutted
# copies line up bit for bit. The band runs from the core bottom to u_shot0's keep-out.
set chain_bottom [$core yMin]
set chain_top [expr {[$shot0 yMin] - $halo}]
if {$chain_top - $chain_bottom < 71 * 2 * 0.048 * $dbu} {
  error "the chain band below u_shot0 is too narrow for 71 pins"
}
place_along [bus chain_in 70 0] west M4 $chain_bottom $chain_top
place_along [bus chain_out 70 0] east M4 $chain_bottom $chain_top

# Shot output on the north edge between the dose banks: shot 0 of a beat on the west half, shot 1 east
set north_left [expr {[$dose0 xMax] + $halo}]
set north_right [expr {[$dose1 xMin] - $halo}]
set middle_left [expr {$centre - round(3.0 * $dbu)}]
set middle_right [expr {$centre + round(3.0 * $dbu)}]
place_along [concat [bus shot_tdata 95 0] [bus shot_tkeep 11 0]] north M5 $north_left $middle_left
place_along {shot_tlast shot_tvalid shot_tready} north M5 $middle_left $middle_right
place_along [concat [bus shot_tdata 191 96] [bus shot_tkeep 23 12]] north M5 $middle_right $north_right

# South edge: reference input, clk in the middle of the test pins and resets, AHB-Lite in the east. No pin
# stands under u_density or its keep-out.
set reference [concat [bus ref_tdata 127 0] ref_tvalid ref_tready]
set test [concat [bus scan_in 7 0] rst_n test_mode clk scan_en [bus scan_out 7 0]]
set ahb [concat hresetn hclk ahb_hsel ahb_hready [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] \
  [bus ahb_haddr 11 0] [bus ahb_hwdata 31 0] ahb_hreadyout ahb_hresp [bus ahb_hrdata 31 0]]
set south_right [expr {[$core xMax] - $halo}]
if {$ref_side eq "west"} {
  set test_left [expr {max([$density xMax] + $halo, $centre - round(6.0 * $dbu))}]
  set test_right [expr {$test_left + round(12.0 * $dbu)}]
  place_along $reference south M5 [expr {[$core xMin] + $halo}] [expr {[$density xMin] - $halo}]
} else {
  set test_left [expr {[$density xMax] + $halo + round(32.0 * $dbu)}]
  set test_right [expr {$test_left + round(8.0 * $dbu)}]
  place_along $reference south M5 [expr {[$density xMax] + $halo}] $test_left
}
place_along $test south M5 $test_left $test_right
place_along $ahb south M5 $test_right $south_right

# A port that the lists above miss would be left to the pin placer, so stop here instead
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "ports without a place in flow/compact/pins.tcl: $unplaced"
}
