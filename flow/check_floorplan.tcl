# Floorplan and scan targets on a placed database (CHECK_ODB) or DEF (CHECK_DEF), for release 1.0's floorplan
# or, with CHECK_VARIANT=compact or fast, for the compact derivative's or the 1.2 GHz speed grade's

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
set variant [expr {[info exists ::env(CHECK_VARIANT)] ? $::env(CHECK_VARIANT) : "base"}]
if {$variant ni {base compact fast}} { error "CHECK_VARIANT is '$variant', not base, compact or fast" }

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

puts "Checking $checked against the $variant floorplan"

# Utilization at the floorplan: synthesized cells with their scan twins, and macros, over the core,
# 56% within half a point (the compact derivative: 65%, the speed grade: at most 58%)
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
if {$variant eq "fast"} {
  result [expr {$utilization <= 58.0}] [format "utilization at the floorplan %.2f%% (at most 58%%)" $utilization]
} else {
  set planned_utilization [expr {$variant eq "compact" ? 65.0 : 56.0}]
  result [expr {abs($utilization - $planned_utilization) <= 0.5}] \
    [format "utilization at the floorplan %.2f%% (%.0f%% within 0.5)" $utilization $planned_utilization]
}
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

# The compact outline is held exactly: half a point of utilization spans outlines that fail the goal on die
# area, where one row or two sites more already do (the specification, section Compact derivative). The
# speed grade must fit release 1.1's place in the chip, so it holds release 1.0's outline exactly.
set outlines [dict create compact {1908 611 0.540 0.540 104.112 166.050} fast {2055 658 0.540 0.540 112.050 178.740}]
if {[dict exists $outlines $variant]} {
  set planned [dict get $outlines $variant]
  set found [list [expr {[$core dx] / $site_width}] [expr {[$core dy] / $row_height}] [microns [$core xMin]] \
    [microns [$core yMin]] [microns [$die dx]] [microns [$die dy]]]
  lassign $planned sites rows x y width height
  result [expr {$found eq $planned && [$die xMin] == 0 && [$die yMin] == 0}] \
    "$variant outline: core of [lindex $found 0] sites by [lindex $found 1] rows from ([lindex $found 2], [lindex $found 3]),\
 die [lindex $found 4] x [lindex $found 5] um (planned $sites by $rows from ($x, $y), die $width x $height)"
}
if {$variant eq "compact"} {
  puts [format "NOTE die area %.1f um2 (goal at most 17,300)" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
}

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
# The compact derivative's table gives each macro's lower-left corner (um), as flow/compact/macros.tcl
# derives it from its channel widths.
set compact_macros [dict create \
  u_dose0 {0.540 81.312 MY east} u_dose1 {86.832 81.312 R0 west} \
  u_shot0 {0.540 38.640 MY east} u_shot1 {86.832 38.640 R0 west} \
  u_density {28.296 0.576 MY east} u_tag0 {43.686 46.752 R0 west} u_tag1 {52.056 46.752 MY east}]
if {$variant eq "compact"} { set macros $compact_macros }

# The speed grade's table is its macro script (MACRO_PLACEMENT_TCL), run again on this database, so that its
# numbers live in one place. odb refuses to move a FIRM macro, so each is released first and put back as
# found afterwards. The script runs in a proc of its own namespace, because it defines its own macro_in and
# sets variables that this check uses. Signal pins face east in MY and R180, since the fakeram pins are on
# the west edge in R0.
if {$variant eq "fast"} {
  set script $::env(MACRO_PLACEMENT_TCL)
  set own_script $::env(ERCOLANO_ROOT)/flow/fast/macros.tcl
  if {[file exists $own_script]} {
    result [expr {[file normalize $script] eq [file normalize $own_script]}] \
      "the grade's macros placed by flow/fast/macros.tcl, which exists (MACRO_PLACEMENT_TCL is $script)"
  }
  set found_macros [dict create]
  dict for {wrapper plan} $macros {
    set inst [macro_in $wrapper]
    if {$inst eq ""} continue
    dict set found_macros $wrapper [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    $inst setPlacementStatus PLACED
  }
  namespace eval ::planned_macros { proc run {script} { source $script } }
  if {[catch {::planned_macros::run $script} message]} {
    result 0 "macro table from $script: $message"
  }
  dict for {wrapper plan} $macros {
    dict set macros $wrapper {none none none none}
  }
  dict for {wrapper found} $found_macros {
    lassign $found inst location orient status
    set box [$inst getBBox]
    set planned_orient [$inst getOrient]
    dict set macros $wrapper [list [microns [$box xMin]] [microns [$box yMin]] $planned_orient \
      [expr {$planned_orient in {MY R180} ? "east" : "west"}]]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
}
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
  set inst [macro_in $wrapper]
  set box [dict get $boxes $wrapper]
  if {$variant in {compact fast}} {
    lassign $plan x y orient facing
    result [expr {[microns [$box xMin]] == $x && [microns [$box yMin]] == $y}] \
      "$wrapper at [microns [$box xMin]] [microns [$box yMin]] (planned $x $y)"
  } else {
    lassign $plan side height orient facing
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
  }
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

# Pins: each interface on its edge, the chain between u_density and u_shot0 (compact: below u_shot0's
# keep-out) at equal heights on both sides, and in the compact floorplan no south pin under u_density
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
set under_density {}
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
  if {$variant eq "compact" && $side eq "south" && [dict exists $boxes u_density]} {
    set box [dict get $boxes u_density]
    set x [pin_centre $name x]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo} { lappend under_density $name }
  }
  if {[regexp {^shot_(tdata|tkeep)\[([0-9]+)\]$} $name -> field bit]} {
    set half_bits [expr {$field eq "tdata" ? 96 : 12}]
    set west_half [expr {[pin_centre $name x] < $centre_x}]
    if {$west_half != ($bit < $half_bits)} { lappend wrong "$name (wrong half of the north edge)" }
  }
}
result [expr {![llength $wrong]}] "every port on its edge [lrange $wrong 0 9]"
if {$variant eq "compact"} {
  result [expr {![llength $under_density]}] "no south pin under u_density or its keep-out [lrange $under_density 0 9]"
}
result [expr {![llength $too_high]}] "no pin above $::env(MAX_ROUTING_LAYER) [lrange $too_high 0 9]"

set offsets_differ {}
set outside_band {}
set density_box [expr {[dict exists $boxes u_density] ? [dict get $boxes u_density] : ""}]
set shot0_box [expr {[dict exists $boxes u_shot0] ? [dict get $boxes u_shot0] : ""}]
for {set bit 0} {$bit < 71} {incr bit} {
  if {[pin_side "chain_in\[$bit\]"] ne "west" || [pin_side "chain_out\[$bit\]"] ne "east"} continue
  set height [pin_centre "chain_in\[$bit\]" y]
  if {$height != [pin_centre "chain_out\[$bit\]" y]} { lappend offsets_differ $bit }
  if {$variant eq "compact"} {
    if {$shot0_box ne "" && ($height < [$core yMin] || $height > [$shot0_box yMin] - $halo)} { lappend outside_band $bit }
  } elseif {$density_box ne "" && $shot0_box ne "" && ($height < [$density_box yMax] || $height > [$shot0_box yMin])} {
    lappend outside_band $bit
  }
}
result [expr {![llength $offsets_differ]}] "chain_in and chain_out at identical offsets [lrange $offsets_differ 0 9]"
set band [expr {$variant eq "compact" ? "below u_shot0's keep-out" : "between u_density and u_shot0"}]
result [expr {![llength $outside_band]}] "chain pins $band [lrange $outside_band 0 9]"

# Supply: every macro's VDD and VSS pins reached by the grid through vias. A macro whose rails run parallel
# to the straps above them (a turned u_density under the narrow-SRAM grid) has no via down to them.
set vias_on [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 "supply net $net_name exists"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$via getBottomLayer] getName]
      }
      if {$bottom ne "M4"} continue
      dict for {wrapper box} $boxes {
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          dict incr vias_on "$wrapper $net_name"
        }
      }
    }
  }
}
dict for {wrapper box} $boxes {
  foreach net_name {VDD VSS} {
    set count [expr {[dict exists $vias_on "$wrapper $net_name"] ? [dict get $vias_on "$wrapper $net_name"] : 0}]
    result [expr {$count > 0}] "$wrapper $net_name rails reached by $count M4 to M5 vias"
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    result 0 "supply net $net_name in one piece down to every instance: $message"
  } else {
    result 1 "supply net $net_name in one piece down to every instance"
  }
}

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
