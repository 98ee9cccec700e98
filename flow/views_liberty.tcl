# Early and late Liberty views of the routed block at one corner (VIEWS_CORNER: SS, TT or FF)

# One corner a session: with several loaded, the fast view would get the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_ODB)
source $::env(ERCOLANO_ROOT)/signoff/checks/corner_libs.tcl
read_corner_libs $corner

# Functional constraints without set_driving_cell or set_load
# The model writer would add the clock port's driver to every arc, about 25 ps at SS, and an output's
# load to its delay on top of the table that the user indexes by load again.
set constraints $views/constraints_$corner.sdc
set copy [open $constraints w]
foreach file [list $::env(ERCOLANO_ROOT)/flow/func.sdc $::env(ERCOLANO_ROOT)/flow/ercolano.sdc] {
  set source [open $file]
  foreach line [split [read $source] \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {set_driving_cell set_load}} { puts $copy $line }
  }
  close $source
}
close $copy
set ::clock_tree_built 1
source $constraints

# The model writer folds the SDC's OCV derates into every arc (5% more on each output at every corner),
# and the top applies its own, so the view is written without them.
unset_timing_derate
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete $constraints

# Clock-to-output arrivals, early and late
# The model writer gives each output one table, from the latest arrival. The early arrival of the same
# output comes sooner, mostly because the cells' Liberty files give early paths smaller pin capacitances
# (capacitance_range). The early view is the late one with each output table moved down by the block's
# own difference between its late and early arrival at that output.
set model $views/model_$corner.lib
write_timing_model -library_name ercolano_$corner -cell_name ercolano $model

# The model writer leaves the search stale, so arrivals are updated first
sta::worst_slack_cmd max
set sources [dict create]
foreach clock [all_clocks] {
  dict set sources [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set spread [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
        set key [list $name [dict get $sources $clock] $edge $transition]
        set times [expr {[dict exists $spread $key] ? [dict get $spread $key] : {{} {}}}]
        set index [expr {$side eq "min" ? 0 : 1}]
        set known [lindex $times $index]
        lset times $index [expr {$known eq "" ? $time : ($side eq "min" ? min($known, $time) : max($known, $time))}]
        dict set spread $key $times
      }
      $paths finish
    }
  }
}

# The model writer gives the cell the area of its instances, without a semicolon. The views give the
# die's area, which is what the block takes at the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [format %.3f [expr {[[$block getDieArea] dx] * double([[$block getDieArea] dy]) / $dbu / $dbu}]]

proc write_view {model view library area spread early} {
  set input [open $model]
  set output [open $view w]
  set moved 0
  set type ""
  set table ""
  foreach line [split [string trimright [read $input] \n] \n] {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*)area : } $line -> indent]} {
      set line "${indent}area : $area;"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((?:scalar|template_\d+)\)} $line -> table]} {
    } elseif {$early && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set key [list $pin $related $type [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
      if {![dict exists $spread $key] || "" in [dict get $spread $key]} {
        error "no early and late arrival at $pin for its $type arc from $related"
      }
      lassign [dict get $spread $key] soonest latest
      set shifted {}
      foreach value [split $values ,] { lappend shifted [format %.5f [expr {$value - ($latest - $soonest)}]] }
      set line "$head[join $shifted ,]$tail"
      incr moved
    }
    puts $output $line
  }
  close $input
  close $output
  return $moved
}

# Late and early views
write_view $model $views/ercolano_${corner}_late.lib ercolano_${corner}_late $area $spread 0
set moved [write_view $model $views/ercolano_${corner}_early.lib ercolano_${corner}_early $area $spread 1]
puts "early view: $moved clock-to-output tables moved"
file delete $model
