# Two copies abutted from the hand-off views alone, the seam's pins from the LEF and its timing from the Liberty

set views $::env(ABUTMENT_VIEWS)
set corner $::env(ABUTMENT_CORNER)
set mode [expr {[info exists ::env(ABUTMENT_MODE)] ? $::env(ABUTMENT_MODE) : "func"}]
set work [expr {[info exists ::env(ABUTMENT_WORK)] ? $::env(ABUTMENT_WORK) : "build/checks/abutment"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cell [expr {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne "" ? $::env(VIEW_CELL) : "ercolano"}]
set lef $views/$cell.lef
set pin_order $views/${cell}_chain_pins.txt
set late $views/${cell}_${corner}_late.lib
set early $views/${cell}_${corner}_early.lib

# Scan shift is timed from its own views when VIEW_MODES names shift, or when it is unset and the views
# are there. Otherwise it is timed from the functional views.
if {$mode ni {func shift}} {
  puts "FAIL abutment at $corner: mode '$mode', func or shift expected"
  exit 1
}
set modes [expr {[info exists ::env(VIEW_MODES)] ? [string trim $::env(VIEW_MODES)] : ""}]
set shift_late $views/${cell}_shift_${corner}_late.lib
set shift_early $views/${cell}_shift_${corner}_early.lib
set shift_found [expr {[file exists $shift_late] || [file exists $shift_early]}]
if {$mode eq "shift" && ("shift" in $modes || ($modes eq "" && $shift_found))} {
  set late $shift_late
  set early $shift_early
} elseif {$mode eq "shift"} {
  puts "NOTE abutment at $corner: the shift views are not in use, so scan shift is timed with the functional arcs"
}
foreach file [list $lef $pin_order $late $early] {
  if {![file exists $file]} {
    puts "FAIL abutment at $corner: no $file; the views are written by 'make views' or 'make views-eco1'"
    exit 1
  }
}

# Period of clk: in func the part's own, from its functional SDC view, and in shift the tester's 100 MHz
set period 10000
set origin ", the scan shift rate"
if {$mode eq "func"} {
  source [file dirname [info script]]/clk_period.tcl
  if {[catch {constraint_clk_period [list $views/${cell}_func.sdc]} period] || [catch clk_period_override override]} {
    puts "FAIL abutment at $corner in func: [expr {[info exists override] ? $override : $period}]"
    exit 1
  }
  set origin " from ${cell}_func.sdc"
  if {$override ne ""} {
    set origin [format " from CHECK_CLK_PERIOD, where %s gives %g ps" ${cell}_func.sdc $period]
    set period $override
  }
}
puts [format "NOTE %s %s: clk period %g ps%s" $corner $mode $period $origin]

file mkdir $work
set failures 0

# Pair netlist
# West copy's chain_out straight into the east copy's chain_in, one clock for both
set netlist $work/abutment_pair.v
set file [open $netlist w]
puts $file "module abutment_pair (clk, chain_in, chain_out);"
puts $file "  input clk;"
puts $file "  input \[70:0\] chain_in;"
puts $file "  output \[70:0\] chain_out;"
puts $file "  wire \[70:0\] seam;"
puts $file "  $cell u_west (.clk(clk), .chain_in(chain_in), .chain_out(seam));"
puts $file "  $cell u_east (.clk(clk), .chain_in(seam), .chain_out(chain_out));"
puts $file "endmodule"
close $file

read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_liberty -max $late
read_liberty -min $early
read_verilog $netlist
link_design abutment_pair
set library [get_name [get_libs *_late]]

# Both copies in R0, the east one a die width to the east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $cell]
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width}] $height]
foreach {name x} [list u_west 0 u_east $width] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $x 0
  $inst setPlacementStatus FIRM
}

# Pin shapes in the pair's coordinates, as {layer xMin yMin xMax yMax} lists
proc pin_shapes {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return {} }
  set x [lindex [$inst getLocation] 0]
  set y [lindex [$inst getLocation] 1]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $shapes
}

# Seam
# Each chain_out[i] of the west copy must touch chain_in[i] of the east copy at x = W on the same layer,
# with at least the layer's minimum width in common, and no pin of one copy may touch another pin. The
# functional session checks it, the shift session only times it.
set west [$block findInst u_west]
set east [$block findInst u_east]
if {$mode eq "func"} {
  set edge_pins {}
  foreach inst [list $west $east] side {east west} {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      foreach shape [pin_shapes $inst $name] {
        lassign $shape layer x0 y0 x1 y1
        if {($side eq "east" && $x1 == $width) || ($side eq "west" && $x0 == $width)} {
          lappend edge_pins [list [$inst getName] $name $layer $y0 $y1]
        }
      }
    }
  }
  set met 0
  set misses {}
  foreach west_pin $edge_pins {
    lassign $west_pin west_inst west_name west_layer west_y0 west_y1
    if {$west_inst ne "u_west"} continue
    foreach east_pin $edge_pins {
      lassign $east_pin east_inst east_name east_layer east_y0 east_y1
      if {$east_inst ne "u_east" || $east_layer ne $west_layer} continue
      if {min($west_y1, $east_y1) < max($west_y0, $east_y0)} continue
      if {![regexp {^chain_out\[(\d+)\]$} $west_name -> bit] || $east_name ne "chain_in\[$bit\]"} {
        lappend misses "u_west/$west_name touches u_east/$east_name on $west_layer"
      }
    }
  }
  for {set bit 0} {$bit < 71} {incr bit} {
    set out [pin_shapes $west "chain_out\[$bit\]"]
    set in [pin_shapes $east "chain_in\[$bit\]"]
    if {[llength $out] != 1 || [llength $in] != 1} {
      lappend misses "bit $bit: [llength $out] chain_out and [llength $in] chain_in shapes, one each expected"
      continue
    }
    lassign [lindex $out 0] out_layer out_x0 out_y0 out_x1 out_y1
    lassign [lindex $in 0] in_layer in_x0 in_y0 in_x1 in_y1
    set common [expr {min($out_y1, $in_y1) - max($out_y0, $in_y0)}]
    set minimum [[[[ord::get_db] getTech] findLayer $out_layer] getWidth]
    set net [[$east findITerm "chain_in\[$bit\]"] getNet]
    if {$out_layer ne $in_layer} {
      lappend misses "bit $bit: chain_out on $out_layer, chain_in on $in_layer"
    } elseif {$out_x1 != $width || $in_x0 != $width} {
      lappend misses [format "bit %d: chain_out ends at x = %.3f um, chain_in starts at %.3f um, the seam is at %.3f um" \
        $bit [expr {$out_x1 / double($dbu)}] [expr {$in_x0 / double($dbu)}] [expr {$width / double($dbu)}]]
    } elseif {$common < $minimum} {
      lappend misses [format "bit %d: %.3f um of the pins in common on %s, at least %.3f um needed" \
        $bit [expr {$common / double($dbu)}] $out_layer [expr {$minimum / double($dbu)}]]
    } elseif {[$net getName] ne "seam\[$bit\]" || [$net getWire] ne "NULL"} {
      lappend misses "bit $bit: seam net [$net getName] is not a bare abutment"
    } else {
      incr met
    }
  }

  # Chain pin order file against the LEF
  set file [open $pin_order]
  set listed 0
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {![regexp {^(chain_(?:in|out)\[\d+\])\s+(west|east)\s+(\S+)\s+(\S+)$} $line -> pin edge layer offset]} {
      lappend misses "pin order file: unreadable line '$line'"
      continue
    }
    incr listed
    set shapes [pin_shapes $west $pin]
    lassign [lindex $shapes 0] lef_layer x0 y0 x1 y1
    set lef_edge [expr {$x0 == 0 ? "west" : ($x1 == $width ? "east" : "other")}]
    set centre [expr {($y0 + $y1) / 2.0 / $dbu}]
    if {[llength $shapes] != 1 || $lef_layer ne $layer || $lef_edge ne $edge || abs($centre - $offset) > 0.0005} {
      lappend misses [format "pin order file: %s %s %s %s, the LEF has %s %s %.3f" $pin $edge $layer $offset \
        $lef_edge $lef_layer $centre]
    }
  }
  close $file
  if {$listed != 142} { lappend misses "pin order file: $listed chain pins listed, 142 expected" }

  foreach miss [lrange $misses 0 9] { puts "  $corner $miss" }
  set status [expr {[llength $misses] || $met != 71 ? "FAIL" : "PASS"}]
  if {$status eq "FAIL"} { incr failures }
  puts [format "%s seam at %s: %d of 71 bits meet on abutment, %d chain pins in the pin order file, %d misses" \
    $status $corner $met $listed [llength $misses]]
}

# Seam timing in the session's mode
# The specification's uncertainty and 5% OCV on the views' arcs. The clock is propagated so that OpenSTA
# counts the clock tree delay that each view carries. Only the seam is constrained: the outer chain ports
# have no delays. Abutted pins meet without a wire, so the east pin is the whole load for hold, while setup
# takes the specification's 2 fF of chain load.
set wires {}
for {set bit 0} {$bit < 71} {incr bit} {
  set pin_capacitance [get_property [get_lib_pins "$library/$cell/chain_in\[$bit\]"] capacitance]
  set wire [expr {max(0.0, 2.0 - $pin_capacitance)}]
  set_load -max $wire [get_nets "seam\[$bit\]"]
  lappend wires $wire
}
puts [format "NOTE %s: %.2f to %.2f fF of wire on the seam bits for setup" $corner \
  [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires]]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

report_checks -through [get_nets seam*] -path_delay min_max -format full_clock_expanded -digits 1 \
  > $work/seam_${corner}_$mode.rpt

# Bit by bit: every seam bit must be timed, both ways
set worst [dict create setup "" hold ""]
set worst_bit [dict create setup "" hold ""]
set untimed {}
set timed 0
set violations 0
for {set bit 0} {$bit < 71} {incr bit} {
  set pin [get_pins "u_east/chain_in\[$bit\]"]
  set checked 0
  foreach check {setup hold} property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend untimed "$check $bit"
      continue
    }
    incr checked
    if {$slack < 0} { incr violations }
    if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
      dict set worst_bit $check $bit
    }
  }
  if {$checked == 2} { incr timed }
}
if {[llength $untimed]} { puts "  $corner $mode untimed: [lrange $untimed 0 9]" }
set status [expr {[llength $untimed] || $violations ? "FAIL" : "PASS"}]
if {$status eq "FAIL"} { incr failures }
set setup [dict get $worst setup]
set hold [dict get $worst hold]
puts [format "%s abutment at %s in %s: %d seam bits timed, %d violations, worst setup slack %s (bit %s), worst hold slack %s (bit %s)" \
  $status $corner $mode $timed $violations \
  [expr {$setup eq "" ? "none" : [format "%.1f ps" $setup]}] [dict get $worst_bit setup] \
  [expr {$hold eq "" ? "none" : [format "%.1f ps" $hold]}] [dict get $worst_bit hold]]
exit [expr {$failures ? 1 : 0}]
