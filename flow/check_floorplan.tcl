# Floorplan and scan targets on a placed database (CHECK_ODB) or DEF (CHECK_DEF)

if {[info exists ::env(CHECK_DEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(CHECK_DEF)
  set checked $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
  set checked $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc macro_in {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*u_macro" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

puts "Checking $checked"

# Utilization at the floorplan: synthesized cells with their scan twins, and macros, over the core,
# 56% within half a point
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
set area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_\w+)$} [$master getName] -> twin]} {
    set master [[ord::get_db] findMaster SDFH$twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
result [expr {abs($utilization - 56.0) <= 0.5}] [format "utilization at the floorplan %.2f%% (56%% within 0.5)" $utilization]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "NOTE utilization of this database, taps aside: %.2f%%" [expr {100.0 * $area / $core_area}]]

# Outline: core height 1.6 times its width within a row, core and die on the site grid
set aspect [expr {double([$core dy]) / [$core dx]}]
set row_height [expr {round(0.270 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
result [expr {abs([$core dy] - 1.6 * [$core dx]) <= $row_height}] \
  [format "core %s x %s um, height/width %.4f (1.6 within one row)" [microns [$core dx]] [microns [$core dy]] $aspect]
result [expr {[$core dx] % $site_width == 0 && [$core dy] % $row_height == 0}] "core on the site grid"

# Macros: position and orientation as the floorplan table, with the signal pins facing the logic
set halo [expr {round(4.0 * $dbu)}]
# Macros sit up to one M4 track above the row grid, so that their pins are on tracks.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set slack [expr {$row_height + $site_width}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set macros [dict create \
  u_dose0 {west top MY east} u_dose1 {east top R0 west} \
  u_shot0 {west below_dose0 MY east} u_shot1 {east below_dose1 R0 west} \
  u_density {west bottom MY east} u_tag0 {centre south R0 west} u_tag1 {centre south MY east}]
set boxes [dict create]
dict for {wrapper plan} $macros {
  set inst [macro_in $wrapper]
  if {$inst eq ""} {
    result 0 "$wrapper: no macro u_macro inside"
    continue
  }
  dict set boxes $wrapper [$inst getBBox]
}
dict for {wrapper plan} $macros {
  if {![dict exists $boxes $wrapper]} continue
  lassign $plan side height orient facing
  set inst [macro_in $wrapper]
  set box [dict get $boxes $wrapper]
  switch $side {
    west   { set ok [expr {[$box xMin] == [$core xMin]}] }
    east   { set ok [expr {[$core xMax] - [$box xMax] < $site_width}] }
    centre { set ok [expr {abs(($wrapper eq "u_tag0" ? [$box xMax] : [$box xMin]) - $centre_x) <= $site_width}] }
  }
  switch $height {
    top         { set ok [expr {$ok && [$core yMax] - [$box yMax] < $row_height}] }
    bottom      { set ok [expr {$ok && [$box yMin] - [$core yMin] < $track_pitch}] }
    below_dose0 { set ok [expr {$ok && [dict exists $boxes u_dose0] && [[dict get $boxes u_dose0] yMin] - [$box yMax] <= 3 * $row_height}] }
    below_dose1 { set ok [expr {$ok && [dict exists $boxes u_dose1] && [[dict get $boxes u_dose1] yMin] - [$box yMax] <= 3 * $row_height}] }
    south       { set ok [expr {$ok && ([$box yMin] + [$box yMax]) / 2 < ([$core yMin] + [$core yMax]) / 2}] }
  }
  result $ok "$wrapper at [microns [$box xMin]] [microns [$box yMin]]: $side edge, $height"
  result [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] eq "FIRM"}] \
    "$wrapper orientation [$inst getOrient] and status [$inst getPlacementStatus] (planned $orient, fixed)"

  # Pins face the logic: their mean x lies on that side of the macro's centre
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  set pins_x [expr {$sum / $count}]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pins_face [expr {$pins_x > $macro_x ? "east" : "west"}]
  result [expr {$pins_face eq $facing}] "$wrapper signal pins face $pins_face (planned $facing)"
}

# Keep-outs: no row and no standard cell within the halo of a macro
set rows_inside 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {wrapper box} $boxes {
    if {[$row_box xMin] < [$box xMax] + $halo - $site_width && [$box xMin] - $halo + $site_width < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo - $row_height && [$box yMin] - $halo + $row_height < [$row_box yMax]} {
      incr rows_inside
    }
  }
}
result [expr {$rows_inside == 0}] "no placement row within the 4 um macro halos ($rows_inside found)"
set cells_inside 0
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set cell_box [$inst getBBox]
  if {([$cell_box xMin] - [$core xMin]) % $site_width || ([$cell_box yMin] - [$core yMin]) % $row_height} { incr off_rows }
  dict for {wrapper box} $boxes {
    if {[$cell_box xMin] < [$box xMax] && [$box xMin] < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] && [$box yMin] < [$cell_box yMax]} {
      incr cells_inside
    }
  }
}
if {$off_rows} {
  puts "NOT CHECKED standard cells against the macros: $off_rows cells not legalized yet"
} else {
  result [expr {$cells_inside == 0}] "no standard cell on a macro ($cells_inside found)"
}

# Pins: each interface on its edge, the chain between u_density and u_shot0 at equal heights on both sides
proc pin_side {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return missing }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} { return unplaced }
  set box [$pin getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc pin_centre {name axis} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {$axis eq "x"} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set wrong {}
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set too_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_layer} { lappend too_high $name }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $name]
  switch -glob $name {
    chain_in*  { set planned west }
    chain_out* { set planned east }
    shot_*     { set planned north }
    default    { set planned south }
  }
  if {$side ne $planned} {
    lappend wrong "$name ($side)"
    continue
  }
  if {[regexp {^shot_(tdata|tkeep)\[([0-9]+)\]$} $name -> field bit]} {
    set half_bits [expr {$field eq "tdata" ? 96 : 12}]
    set west_half [expr {[pin_centre $name x] < $centre_x}]
    if {$west_half != ($bit < $half_bits)} { lappend wrong "$name (wrong half of the north edge)" }
  }
}
result [expr {![llength $wrong]}] "every port on its edge [lrange $wrong 0 9]"
result [expr {![llength $too_high]}] "no pin above $::env(MAX_ROUTING_LAYER) [lrange $too_high 0 9]"

set offsets_differ {}
set outside_band {}
set density_box [expr {[dict exists $boxes u_density] ? [dict get $boxes u_density] : ""}]
set shot0_box [expr {[dict exists $boxes u_shot0] ? [dict get $boxes u_shot0] : ""}]
for {set bit 0} {$bit < 71} {incr bit} {
  if {[pin_side "chain_in\[$bit\]"] ne "west" || [pin_side "chain_out\[$bit\]"] ne "east"} continue
  set height [pin_centre "chain_in\[$bit\]" y]
  if {$height != [pin_centre "chain_out\[$bit\]" y]} { lappend offsets_differ $bit }
  if {$density_box ne "" && $shot0_box ne "" && ($height < [$density_box yMax] || $height > [$shot0_box yMin])} {
    lappend outside_band $bit
  }
}
result [expr {![llength $offsets_differ]}] "chain_in and chain_out at identical offsets [lrange $offsets_differ 0 9]"
result [expr {![llength $outside_band]}] "chain pins between u_density and u_shot0 [lrange $outside_band 0 9]"

# Routing layers of the flow
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER) (M7)"

# Scan chains: scan_in through SI and QN, buffers and inverters aside, to scan_out, one clock each
source $::env(ERCOLANO_ROOT)/flow/common.tcl

# The scan pins and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set stitched [expr {[[$block findBTerm "scan_in\[0\]"] getNet] ne "NULL" && [llength [scan_loads [[$block findBTerm "scan_in\[0\]"] getNet]]]}]
if {!$stitched} {
  puts "NOT CHECKED scan chains: not stitched yet in this database"
} else {
  set on_chains 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set planned [expr {$chain < 7 ? "clk" : "hclk"}]
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set clocks {}
    set ending ""
    while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
      set flop [lindex $loads 0]
      incr length
      dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
      set loads [scan_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] == 1} { set ending [lindex $loads 0] }
    incr on_chains $length
    result [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain: scan_in\[$chain\] to $ending through $length flops"
    result [expr {[dict keys $clocks] eq $planned}] "chain $chain clocked by [dict keys $clocks] (planned $planned)"
  }
  result [expr {$on_chains == $scan_flops}] "every scan flop on a chain ($on_chains of $scan_flops)"
}

puts "$failures checks failed"
if {$failures} {
  error "floorplan check failed"
}
