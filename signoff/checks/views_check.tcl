# Hand-off views against the routed layout and against each other

set views $::env(CHECK_VIEWS)
set cell [expr {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne "" ? $::env(VIEW_CELL) : "ercolano"}]
set modes [expr {[info exists ::env(VIEW_MODES)] ? [string trim $::env(VIEW_MODES)] : ""}]
set misses {}
set notes {}
proc miss {text} { lappend ::misses $text }

set corners {SS TT FF}
set files [lmap suffix {.lef .v .gds .spef _func.sdc _shift.sdc _chain_pins.txt} { string cat $cell $suffix }]
foreach corner $corners { lappend files ${cell}_${corner}_late.lib ${cell}_${corner}_early.lib }
# The shift views where VIEW_MODES names shift, or where it is empty and they are there
if {"shift" in $modes || ($modes eq "" && [llength [glob -nocomplain $views/${cell}_shift_*.lib]])} {
  foreach corner $corners { lappend files ${cell}_shift_${corner}_late.lib ${cell}_shift_${corner}_early.lib }
}
foreach file $files {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    puts "FAIL views: no $views/$file; the views are written by 'make views'"
    exit 1
  }
}

read_db $::env(VIEWS_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
read_lef $views/$cell.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[file rootname [$lib getName]] eq $cell || [$lib getName] eq "$cell.lef"} {
    set master [$lib findMaster $cell]
  }
}
if {$master eq "" || $master eq "NULL"} {
  puts "FAIL views: $views/$cell.lef has no macro $cell"
  exit 1
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# Outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  miss "LEF size [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
}
if {[$master getType] ne "BLOCK"} { miss "LEF class [$master getType], BLOCK expected" }

# Pins: the same names, directions, uses and shapes, relative to the die's lower left corner
proc shapes_of {boxes x0 y0} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
      [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
  }
  return [lsort $shapes]
}
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] \
    [shapes_of $boxes [$die xMin] [$die yMin]]]
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shapes_of $boxes 0 0]]
}
dict for {name layout} $layout_pins {
  if {![dict exists $lef_pins $name]} {
    miss "pin $name of the layout is missing from the LEF"
    continue
  }
  lassign $layout io signal shapes
  lassign [dict get $lef_pins $name] lef_io lef_signal lef_shapes
  if {$io ne $lef_io || $signal ne $lef_signal} { miss "pin $name: layout $io $signal, LEF $lef_io $lef_signal" }
  if {$shapes ne $lef_shapes} {
    miss "pin $name: layout shapes [lrange $shapes 0 1], LEF [lrange $lef_shapes 0 1]"
  }
}
dict for {name lef} $lef_pins {
  if {![dict exists $layout_pins $name]} { miss "LEF pin $name is not in the layout" }
}

# Supply pins on M7 only
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name]} {
    miss "no $name pin in the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] io signal shapes
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if {$signal ne $use || $layers ne "M7" || ![llength $shapes]} {
    miss "$name pin: use $signal on [join $layers {, }], $use on M7 expected"
  }
  lappend notes "$name: [llength $shapes] M7 shapes"
}

# Obstructions cover the die on M1 to M7 and leave M8 and M9 to the chip
set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    dict set covered $layer 1
  }
  if {$layer in {M8 M9 Pad}} { miss "LEF obstruction on $layer, which the chip routes over the block" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer]} { miss "LEF obstruction on $layer does not cover the die" }
}

# Liberty pins, directions and area
set signals [dict create]
dict for {name lef} $lef_pins {
  lassign $lef io signal
  if {$signal eq "SIGNAL"} { dict set signals $name [string tolower $io] }
}
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
proc read_view {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set pins [dict create]
  set tables [dict create]
  set pin ""
  set awaiting 0
  set cells 0
  set area ""
  set type ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\("?(\w+)"?\)} $line -> cell]} {
      incr cells
      if {$cell ne $::cell} { miss "[file tail $path]: cell $cell, $::cell expected" }
    } elseif {[regexp {^\s*area\s*:\s*([0-9.eE+-]+)\s*;} $line -> area]} {
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set awaiting 1
      set type ""
    } elseif {$awaiting && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
      dict set pins $pin $direction
      set awaiting 0
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((?:scalar|template_\d+)\)} $line -> table]} {
    } elseif {$type ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
      dict set tables [list $pin $related $type $table] [split $values ,]
    }
  }
  if {$cells != 1} { miss "[file tail $path]: $cells cells, one expected" }
  return [list $pins $tables $area]
}
foreach corner $corners {
  set late [read_view $views/${cell}_${corner}_late.lib]
  set early [read_view $views/${cell}_${corner}_early.lib]
  foreach side {late early} view [list $late $early] {
    lassign $view pins tables area
    set name ${cell}_${corner}_$side.lib
    if {$area eq "" || abs($area - $die_area) > 0.01} { miss "$name: area $area um2, the die has [format %.3f $die_area]" }
    dict for {pin direction} $signals {
      if {![dict exists $pins $pin]} {
        miss "$name: no pin $pin"
      } elseif {[dict get $pins $pin] ne $direction} {
        miss "$name: $pin is [dict get $pins $pin], the LEF has $direction"
      }
    }
    dict for {pin direction} $pins {
      if {![dict exists $lef_pins $pin]} { miss "$name: pin $pin is not in the LEF" }
    }
  }

  # The early view differs from the late one only in clock-to-output tables, and never comes later
  lassign $late late_pins late_tables
  lassign $early early_pins early_tables
  if {[lsort [dict keys $late_tables]] ne [lsort [dict keys $early_tables]]} {
    miss "${cell}_${corner}_early.lib and ${cell}_${corner}_late.lib have different arcs"
    continue
  }
  set moved 0
  set largest 0.0
  dict for {key values} $late_tables {
    lassign $key pin related type table
    set early_values [dict get $early_tables $key]
    if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
      foreach value $values early_value $early_values {
        if {$early_value > $value + 1e-3} {
          miss "${cell}_${corner}_early.lib: $pin $table $early_value ps, later than the late view's $value"
          break
        }
        set largest [expr {max($largest, $value - $early_value)}]
      }
      incr moved
    } elseif {$values ne $early_values} {
      miss "${cell}_${corner}_early.lib: $pin $type $table differs from the late view"
    }
  }
  lappend notes [format "%s: %d clock-to-output tables, early up to %.1f ps before late" $corner $moved $largest]
}

# Netlist ports
set file [open $views/$cell.v]
set ports [dict create]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
    set inside [expr {$module eq $cell}]
  } elseif {$inside && [regexp {^\s*endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
  }
}
close $file
if {![dict size $ports]} { miss "$cell.v: no ports of module $cell" }
dict for {pin direction} $signals {
  if {![dict exists $ports $pin] || [dict get $ports $pin] ne $direction} { miss "$cell.v: port $pin is not an $direction" }
}
dict for {pin direction} $ports {
  if {![dict exists $signals $pin] && $pin ni {VDD VSS}} { miss "$cell.v: port $pin is not a LEF signal pin" }
}

# Mode constraints: the clocks of each mode
# The functional periods are the part's own, so they are taken from the SDC that the flow wrote beside
# the database (909 ps for clk in release 1.1, 833 ps in the 1.2 GHz grade).
proc clock_periods {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set periods {}
  foreach clock {clk hclk} {
    if {[regexp "create_clock -name $clock -period (\[0-9.\]+) \\\[get_ports \\{$clock\\}\\\]" $text -> found]} {
      lappend periods $found
    } else {
      lappend periods ""
    }
  }
  return [list $periods [regexp {set_propagated_clock} $text]]
}
set database_sdc [file rootname $::env(VIEWS_CHECK_ODB)].sdc
if {![file exists $database_sdc] || "" in [lindex [clock_periods $database_sdc] 0]} {
  puts "FAIL views: no clk and hclk clocks in $database_sdc, which gives the functional periods"
  exit 1
}
lassign [lindex [clock_periods $database_sdc] 0] clk hclk
lappend notes "functional periods $clk and $hclk ps from [file tail $database_sdc]"
foreach {mode periods} [list func [list $clk $hclk] shift {10000 10000}] {
  lassign [clock_periods $views/${cell}_$mode.sdc] found propagated
  foreach clock {clk hclk} period $periods value $found {
    if {$value eq "" || $value != $period} { miss "${cell}_$mode.sdc: $clock is not a $period ps clock on its port" }
  }
  if {!$propagated} { miss "${cell}_$mode.sdc: clocks not propagated" }
}

# Every Liberty view read by OpenSTA and by Yosys, each file in a session of its own
# Read together, OpenSTA holds each further library's cell against the first one's and warns of every arc
# that the shift views add. sta exits with 0 after an error, so its output is judged.
set libraries [lsearch -all -inline -glob $files *.lib]
foreach file $libraries {
  set commands "read_liberty $views/$file\nputs \"cells \[llength \[get_lib_cells */*\]\]\"\n"
  if {[catch {exec sta -no_init -no_splash -exit << $commands 2>@1} output]
      || ![regexp -line {^cells 1$} $output] || [regexp -line {^(Warning|Error)} $output]} {
    miss "$file: OpenSTA does not read it cleanly: [lindex [split [string trim $output] \n] 0]"
  }
  if {[catch {exec yosys -q -p "read_liberty -lib $views/$file" 2>@1} output]} {
    miss "$file: Yosys does not read it: [lindex [split [string trim $output] \n] 0]"
  }
}

foreach note $notes { puts "NOTE views: $note" }
foreach text [lrange $misses 0 19] { puts "  $text" }
set status [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts [format "%s views of %s: LEF %s x %s um with %d pins against the layout, %d Liberty views, netlist and SDC, %d misses" \
  $status $cell [um [$master getWidth]] [um [$master getHeight]] [dict size $lef_pins] [llength $libraries] [llength $misses]]
exit [expr {$status eq "PASS" ? 0 : 1}]
