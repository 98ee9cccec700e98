# CI checks on the globally placed design, in one mode (CHECK_MODE)

read_db $::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]
set failures {}

# Constraints as sign-off reads them: the mode file, then the block's SDC. A warning while reading is a
# failure, because a name that matches nothing only gives a warning.
set warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
set clock_tree_built 1
read_sdc $::env(ERCOLANO_ROOT)/flow/$::env(CHECK_MODE).sdc
read_sdc $::env(ERCOLANO_ROOT)/flow/ercolano.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $warnings {
  lappend failures "constraints: $warning"
}

# Every endpoint timed. OpenSTA counts the first stage of a reset synchronizer as unconstrained, because
# its only startpoint is the reset port, which has no clock. The port's set_max_delay times it all the same.
proc reset_port_behind {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# In shift mode OpenSTA passes no clock edge through a clock gate whose SE is held high, and the gated
# registers look unclocked. Sign-off's early run judges that mode's endpoints instead.
set endpoint_errors {}
if {$::env(CHECK_MODE) ne "shift"} {
  set endpoint_errors [sta::check_timing_cmd 0 0 1 1 1 1 1]
} else {
  puts "NOTE endpoints in shift mode are left to signoff --early"
}
foreach error $endpoint_errors {
  set message [lindex $error 0]
  foreach object [lrange $error 1 end] {
    if {[string match "*unconstrained endpoint*" $message] &&
        [reset_port_behind [get_pins $object]] in {rst_n hresetn}} {
      puts "NOTE $object is bounded by the reset port's set_max_delay"
      continue
    }
    lappend failures "check_setup: $message $object"
  }
}

# Macros placed, on the manufacturing grid, inside the core and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every supply pin on its net, and each grid in one piece down to the macros
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    lappend failures "supply net $net failed check_power_grid: $result"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placement checks failed in mode $::env(CHECK_MODE)"
}
puts "Placement checks passed in mode $::env(CHECK_MODE)"
