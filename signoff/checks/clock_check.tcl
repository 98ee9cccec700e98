# Clock tree figures at one corner: insertion delay, skew, chain registers and port registers against the mean

set odb $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set root [file normalize [file dirname [info script]]/../..]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]
set window [expr {[info exists ::env(CLOCK_PORT_WINDOW_PS)] ? $::env(CLOCK_PORT_WINDOW_PS) : 30.0}]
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

if {![file exists $odb]} {
  puts "FAIL clock: no database at $odb"
  exit 1
}
if {$corner ni {SS FF}} {
  puts "FAIL clock: corner '$corner' is neither SS nor FF"
  exit 1
}

read_db $odb
source $root/signoff/checks/corner_libs.tcl
read_corner_libs $corner
set block [ord::get_db_block]

# A tree is built when the clk port drives only buffers or inverters. Before that the clocks stay ideal.
proc passes_through {master} {
  return [regexp {^(BUF|HB|INV|CKINV)\w*_ASAP7} [$master getName]]
}
set tree 1
set clock_loads [[[$block findBTerm clk] getNet] getITerms]
foreach iterm $clock_loads {
  if {![passes_through [[$iterm getInst] getMaster]]} { set tree 0 }
}
if {$tree} { set ::clock_tree_built 1 }

# Constraints, then the parasitics beside the database (the flow writes 6_final.spef), or wires estimated
# from the placement
source $root/flow/func.sdc
source $root/flow/ercolano.sdc
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "NOTE parasitics from $spef"
} else {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  source $flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from the placement"
}
if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE no clock tree in $odb (clk drives [llength $clock_loads] pins directly): ideal clocks, every latency 0"
}

# Latency of a clock pin: the rising edge's arrival on the propagated clock, midway between its early and
# late arrival as the port budgets count it, in ps. OpenSTA's arrival at the pin of an ideal clock carries
# the port driver's delay into the whole net, and the checks ignore it, so ideal clocks count as 0.
proc latency {pin} {
  if {!$::tree} { return 0.0 }
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop} [$path tag]]} { lappend found [expr {[$path arrival] * 1e12}] }
    }
    $paths finish
  }
  if {![llength $found]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2}]
}
worst_slack -max

# Registers of each clock and their latencies
set latencies [dict create]
foreach clock {clk hclk} {
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set value [latency $pin]
    if {$value ne ""} { dict set latencies $clock [string map {\\ ""} [get_full_name [$pin instance]]] $value }
  }
  if {![dict exists $latencies $clock]} {
    puts "FAIL clock: no register of $clock has a clock arrival"
    exit 1
  }
}

proc figures {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# Macro clock pins count for insertion delay, not for skew
set macro_latencies {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set value [latency [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      if {$value ne ""} { lappend macro_latencies $value }
    }
  }
}

lassign [figures [dict values [dict get $latencies clk]]] earliest latest mean_clk
set insertion [expr {max($latest, [tcl::mathfunc::max 0.0 {*}$macro_latencies])}]
set skew [expr {$latest - $earliest}]
puts [format "NOTE clk at %s: %d registers from %.1f to %.1f ps, mean %.1f ps; %d macro clock pins up to %.1f ps" \
  $corner [dict size [dict get $latencies clk]] $earliest $latest $mean_clk [llength $macro_latencies] \
  [tcl::mathfunc::max 0.0 {*}$macro_latencies]]
lassign [figures [dict values [dict get $latencies hclk]]] earliest latest mean_hclk
puts [format "NOTE hclk at %s: %d registers from %.1f to %.1f ps, mean %.1f ps" \
  $corner [dict size [dict get $latencies hclk]] $earliest $latest $mean_hclk]
set means [dict create clk $mean_clk hclk $mean_hclk]

# The limits on insertion delay and skew are the slow corner's
if {$corner eq "SS"} {
  result [expr {$insertion <= $insertion_limit}] [format "clk insertion delay at SS %.1f ps (at most %.0f)" $insertion $insertion_limit]
  result [expr {$skew <= $skew_limit}] [format "clk skew at SS over the registers %.1f ps (at most %.0f)" $skew $skew_limit]
} else {
  puts [format "NOTE clk insertion delay at %s %.1f ps, skew %.1f ps" $corner $insertion $skew]
}

# Port registers: the ports reach them, or they drive the ports, through buffers and inverters only
proc registers_behind {net direction} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {[passes_through $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D"} {
          lappend found [string map {\\ ""} [$inst getName]]
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[passes_through $master]} {
          lappend pending [[$inst findITerm A] getNet]
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
          lappend found [string map {\\ ""} [$inst getName]]
        }
      }
    }
  }
  return $found
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ref|shot|chain|ahb)_} $name -> group]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  if {$group eq "chain"} { set group [expr {$direction eq "in" ? "chain west" : "chain east"}] }
  foreach register [registers_behind [$bterm getNet] $direction] {
    dict set port_registers $group $register 1
  }
}

# West and east chain registers, against each other
set chain {}
foreach side {west east} {
  if {![dict exists $port_registers "chain $side"]} {
    result 0 "no $side chain register found"
    continue
  }
  foreach register [dict keys [dict get $port_registers "chain $side"]] {
    lappend chain [dict get $latencies clk $register]
  }
}
if {[llength $chain]} {
  lassign [figures $chain] earliest latest
  result [expr {$latest - $earliest <= $window}] [format "chain registers at %s: %d from %.1f to %.1f ps, spread %.1f ps (at most %.0f)" \
    $corner [llength $chain] $earliest $latest [expr {$latest - $earliest}] $window]
}

# Every port register against its clock's mean
foreach group {ref shot "chain west" "chain east" ahb} {
  set clock [expr {$group eq "ahb" ? "hclk" : "clk"}]
  if {![dict exists $port_registers $group]} {
    result 0 "no $group port register found"
    continue
  }
  set worst 0.0
  set worst_register ""
  foreach register [dict keys [dict get $port_registers $group]] {
    if {![dict exists $latencies $clock $register]} {
      result 0 "$group port register $register has no $clock arrival"
      continue
    }
    set off [expr {[dict get $latencies $clock $register] - [dict get $means $clock]}]
    if {abs($off) >= abs($worst)} {
      set worst $off
      set worst_register $register
    }
  }
  result [expr {abs($worst) <= $window}] [format "%s port registers at %s: %d, worst %+.1f ps from the %s mean (%s; within %.0f)" \
    $group $corner [dict size [dict get $port_registers $group]] $worst $clock $worst_register $window]
}

set status [expr {$failures ? "FAIL" : "PASS"}]
puts [format "%s clock at %s: insertion %.1f ps, skew %.1f ps, %d failures%s" $status $corner $insertion $skew $failures \
  [expr {$tree ? "" : " (ideal clocks, no tree yet)"}]]
exit [expr {$failures ? 1 : 0}]
