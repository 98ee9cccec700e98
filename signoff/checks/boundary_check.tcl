# Early and late Liberty views against flat timing of the block, port by port, corner and mode, within 10 ps

set script [file normalize [info script]]
set root [file normalize [file dirname $script]/../..]
set limit [expr {[info exists ::env(BOUNDARY_LIMIT_PS)] ? $::env(BOUNDARY_LIMIT_PS) : 10.0}]
set threads [expr {[info exists ::env(BOUNDARY_THREADS)] ? $::env(BOUNDARY_THREADS) : 4}]
set cell [expr {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne "" ? $::env(VIEW_CELL) : "ercolano"}]

# Probe constraints, the same in both sessions: the mode's clocks and case analysis, no driver, the
# specification's loads. In scan shift scan_en is free and the scan ports are timed too. The driver gives
# clk's functional period in BOUNDARY_CLK_PERIOD.
proc constrain {mode} {
  if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
    set_case_analysis 1 [get_ports test_mode]
    set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
      scan_out[6]}]
    set_input_delay 0 -clock clk $core_scan_inputs
    set_output_delay 0 -clock clk $core_scan_outputs
    set_input_delay 0 -clock hclk [get_ports {scan_in[7]}]
    set_output_delay 0 -clock hclk [get_ports {scan_out[7]}]
    set_input_delay 0 -clock clk [get_ports scan_en]
    set_input_delay 0 -clock hclk -add_delay [get_ports scan_en]
  } else {
    create_clock -name clk -period $::env(BOUNDARY_CLK_PERIOD) [get_ports clk]
    create_clock -name hclk -period 4000 [get_ports hclk]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  set_load 10 [all_outputs]
  set_load 2 [get_ports chain_out*]
  set_input_delay 0 -clock clk [get_ports {ref_tdata* ref_tvalid shot_tready chain_in*}]
  set_output_delay 0 -clock clk [get_ports {ref_tready shot_tdata* shot_tkeep* shot_tlast shot_tvalid chain_out*}]
  set_input_delay 0 -clock hclk [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
  set_output_delay 0 -clock hclk [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
}

# Slack of every functional port, and in scan shift of the scan ports: setup and hold, rise and fall. An
# input that the block never reads has no path, which the view gives as INF and the flat session as 0, so
# such ports are written as INF.
proc print_slacks {mode {unread {}}} {
  set ports [get_ports {ref_* shot_* chain_* ahb_*}]
  if {$mode eq "shift"} { lappend ports {*}[get_ports {scan_in* scan_out*}] }
  foreach port $ports {
    set name [get_full_name $port]
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [expr {$name in $unread ? "INF" : [get_property $port $property]}]
    }
    puts "SLACK $name $values"
  }
  if {$mode ne "shift"} return

  # scan_en has arcs to both clocks, and the port's own slack would show only the worse one
  foreach clock {clk hclk} {
    set values {}
    foreach {side transition} {max rise max fall min rise min fall} {
      set slack INF
      foreach end [find_timing_paths -${transition}_from [get_ports scan_en] -to [get_clocks $clock] \
                     -path_delay $side -group_path_count 1] {
        set value [sta::time_sta_ui [$end slack]]
        if {$slack eq "INF" || $value < $slack} { set slack $value }
      }
      lappend values $slack
    }
    puts "SLACK scan_en/$clock $values"
  }
}

# Flat session: the block's own database with propagated clocks. write_timing_model leaves the SDC's OCV
# derates out of the arcs (a view written with and without them is the same file), so no derate is set here.
if {[info exists ::env(BOUNDARY_SESSION)] && $::env(BOUNDARY_SESSION) eq "flat"} {
  read_db $::env(BOUNDARY_ODB)
  source $root/signoff/checks/corner_libs.tcl
  read_corner_libs $::env(BOUNDARY_CORNER)
  constrain $::env(BOUNDARY_MODE)
  set_propagated_clock [all_clocks]
  if {[file exists [file rootname $::env(BOUNDARY_ODB)].spef]} {
    read_spef [file rootname $::env(BOUNDARY_ODB)].spef
    puts "NOTE parasitics from [file rootname $::env(BOUNDARY_ODB)].spef"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "NOTE parasitics estimated from the placement"
  }

  # A wrapper with the block's ports for the model session
  set buses [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set high [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]
      dict set buses $bus [list $direction $high]
    } else {
      dict set buses $name [list $direction ""]
    }
  }
  set wrapper [open $::env(BOUNDARY_WRAPPER) w]
  puts $wrapper "module boundary_top ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {name kind} $buses {
    lassign $kind direction high
    puts $wrapper "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
    lappend connections ".$name\($name\)"
  }
  puts $wrapper "  $cell u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
      lappend unread [$bterm getName]
    }
  }
  puts "NOTE [llength $unread] inputs are not read: $unread"
  print_slacks $::env(BOUNDARY_MODE) $unread

  # Clock tree latency: the earliest and the latest arrival of each clock edge at its registers
  sta::worst_slack_cmd max
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach transition {rise fall} {
      set edge_time [$clock time $transition]
      set latency {}
      foreach side {min max} {
        set found ""
        foreach pin [all_registers -clock $clock -clock_pins] {
          set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> source mark]} continue
            if {$source ne $name || ($mark eq "^") != ($transition eq "rise")} continue
            set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
            if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} { set found $time }
          }
          $paths finish
        }
        lappend latency [expr {$found eq "" ? "none" : $found}]
      }
      puts "LATENCY [get_full_name [lindex [get_property $clock sources] 0]] $transition $latency"
    }
  }
  exit 0
}

# Model session: the views alone, the late one for max paths and the early one for min paths. Its clock
# must be propagated too, or OpenSTA drops the view's own clock tree delay and times the block as if its
# registers were clocked ideally.
if {[info exists ::env(BOUNDARY_SESSION)] && $::env(BOUNDARY_SESSION) eq "model"} {
  read_liberty -max $::env(BOUNDARY_VIEW)
  read_liberty -min $::env(BOUNDARY_EARLY_VIEW)
  read_verilog $::env(BOUNDARY_WRAPPER)
  link_design boundary_top
  constrain $::env(BOUNDARY_MODE)
  set_propagated_clock [all_clocks]
  print_slacks $::env(BOUNDARY_MODE)
  exit 0
}

# Driver. The script runs itself once a corner in openroad on the database and once in sta on the view, and
# compares what the two print. Both time the ports with the same probe constraints, so any difference is
# the view's.
proc session {tool environment log} {
  foreach {name value} $environment { set ::env($name) $value }
  set status [catch {exec {*}$tool $::script >& $log}]
  unset ::env(BOUNDARY_SESSION)
  set slacks [dict create]
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^SLACK (\S+) (.*)$} $line -> port values]} { dict set slacks $port $values }
    if {[regexp {^LATENCY (\S+) (rise|fall) (\S+) (\S+)$} $line -> pin transition early late]} {
      dict set ::latency $pin $transition [list $early $late]
    }
  }
  close $file
  if {$status || ![dict size $slacks]} {
    puts "FAIL boundary: the $::env(BOUNDARY_CORNER) $::env(BOUNDARY_MODE) session in $tool gave no slacks, see $log"
    exit 1
  }
  return $slacks
}

# {clock pin {rise {min max} fall {min max}}} from a view's min_clock_tree_path and max_clock_tree_path
proc view_latency {view} {
  set file [open $view]
  set found [dict create]
  set pin ""
  set type ""
  set table ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+)_clock_tree_path;} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {$type in {min max} && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      dict set found $pin $table $type $value
    }
  }
  close $file
  return $found
}

set odb $::env(BOUNDARY_ODB)
set corners [expr {[info exists ::env(BOUNDARY_CORNERS)] ? $::env(BOUNDARY_CORNERS) : "SS TT FF"}]
set work [expr {[info exists ::env(BOUNDARY_WORK)] ? $::env(BOUNDARY_WORK) : "$root/build/checks/boundary"}]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
file mkdir $work
if {![file exists $odb]} {
  puts "FAIL boundary: no routed database at $odb"
  exit 1
}

# Late and early view patterns of each mode
set patterns [dict create func [list $::env(VIEW_LIB_PATTERN) $::env(VIEW_EARLY_LIB_PATTERN)]]
if {[info exists ::env(VIEW_SHIFT_LIB_PATTERN)] && [info exists ::env(VIEW_SHIFT_EARLY_LIB_PATTERN)]} {
  dict set patterns shift [list $::env(VIEW_SHIFT_LIB_PATTERN) $::env(VIEW_SHIFT_EARLY_LIB_PATTERN)]
}

# Modes: those named in VIEW_MODES, or else func and, where any of its views exist, shift. Every view of a
# mode that is checked must exist.
set modes [expr {[info exists ::env(VIEW_MODES)] ? [string trim $::env(VIEW_MODES)] : ""}]
if {$modes eq ""} {
  set modes func
  if {[dict exists $patterns shift]} {
    foreach corner $corners {
      foreach pattern [dict get $patterns shift] {
        if {[file exists [format $pattern $corner]] && "shift" ni $modes} { lappend modes shift }
      }
    }
  }
  if {"shift" ni $modes} { puts "NOTE boundary: no shift-mode views, so the functional views alone are checked" }
}
foreach mode $modes {
    if {![dict exists $patterns $mode]} {
      puts "FAIL boundary: no view names for mode '$mode'"
      exit 1
    }
    foreach corner $corners {
      foreach pattern [dict get $patterns $mode] {
        if {![file exists [format $pattern $corner]]} {
          puts "FAIL boundary: no $mode Liberty view at [format $pattern $corner]; the views are written by\
          'make views' or 'make views-eco1'"
          exit 1
        }
      }
    }
  }

# Period of clk in func from the part's functional constraints, as the flow reads them
if {"func" in $modes} {
  source $root/signoff/checks/clk_period.tcl
  set files [expr {[info exists ::env(BOUNDARY_FUNC_SDC)] ? [string trim $::env(BOUNDARY_FUNC_SDC)] : ""}]
  if {$files eq ""} { set files {func.sdc ercolano.sdc} }
  if {[catch {constraint_clk_period [lmap file $files { set file $root/flow/$file }]} period] ||
      [catch clk_period_override override]} {
    puts "FAIL boundary: [expr {[info exists override] ? $override : $period}]"
    exit 1
  }
  set origin "from [join $files { }]"
  if {$override ne ""} {
    set origin [format "from CHECK_CLK_PERIOD, where %s gives %g ps" [join $files { }] $period]
    set period $override
  }
  set ::env(BOUNDARY_CLK_PERIOD) $period
  puts [format "NOTE boundary: clk period %g ps in func %s" $period $origin]
}
if {"shift" in $modes} { puts "NOTE boundary: clk period 10000 ps in shift, the scan shift rate" }

  set failures 0
  set checks {"setup rise" "setup fall" "hold rise" "hold fall"}
  foreach mode $modes {
  lassign [dict get $patterns $mode] pattern early_pattern
  foreach corner $corners {
    set ::env(BOUNDARY_MODE) $mode
    set ::env(BOUNDARY_CORNER) $corner
    set ::env(BOUNDARY_ODB) $odb
    set ::env(BOUNDARY_VIEW) [format $pattern $corner]
    set ::env(BOUNDARY_EARLY_VIEW) [format $early_pattern $corner]
    set ::env(BOUNDARY_WRAPPER) $work/wrapper_$corner.v
    set ::latency [dict create]
    set flat [session [list openroad -exit -no_init -threads $threads] {BOUNDARY_SESSION flat} $work/flat_${mode}_$corner.log]
    set model [session {sta -no_init -exit} {BOUNDARY_SESSION model} $work/model_${mode}_$corner.log]

    # Arc by arc: both sessions must agree on which checks exist, and on their slack
    set compared 0
    set worst [dict create setup 0.0 hold 0.0]
    set worst_arc [dict create setup "" hold ""]
    set misses {}
    dict for {port values} $flat {
      if {![dict exists $model $port]} {
        lappend misses "$port missing from the view"
        continue
      }
      foreach check $checks flat_slack $values model_slack [dict get $model $port] {
        set flat_known [string is double -strict $flat_slack]
        set model_known [string is double -strict $model_slack]
        if {!$flat_known && !$model_known} continue
        if {$flat_known != $model_known || abs($flat_slack) > 1e6 || abs($model_slack) > 1e6} {
          if {!(abs($flat_slack) > 1e6 && abs($model_slack) > 1e6)} {
            lappend misses "$port $check: flat $flat_slack, view $model_slack"
          }
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        set kind [lindex $check 0]
        if {abs($difference) >= abs([dict get $worst $kind])} {
          dict set worst $kind $difference
          dict set worst_arc $kind "$port $check"
        }
        if {abs($difference) > $limit} {
          lappend misses [format "%s %s: flat %.1f ps, view %.1f ps" $port $check $flat_slack $model_slack]
        }
      }
    }

    # Clock tree latency of both views against the routed tree
    if {![dict size $::latency]} { lappend misses "no clock latency from the flat session" }
    foreach view [list $::env(BOUNDARY_VIEW) $::env(BOUNDARY_EARLY_VIEW)] {
      set carried [view_latency $view]
      dict for {pin edges} $::latency {
        dict for {transition sides} $edges {
          foreach side {min max} flat_latency $sides {
            if {![dict exists $carried $pin $transition $side] || ![string is double -strict $flat_latency]} {
              lappend misses "$pin $transition $side latency: flat $flat_latency, [file tail $view] none"
              continue
            }
            set view_latency [dict get $carried $pin $transition $side]
            if {abs($view_latency - $flat_latency) > $limit} {
              lappend misses [format "%s %s %s latency: flat %.1f ps, %s %.1f ps" $pin $transition $side \
                $flat_latency [file tail $view] $view_latency]
            }
          }
        }
      }
    }
    set clk [expr {[dict exists $::latency clk rise] ? [dict get $::latency clk rise] : {none none}}]
    puts [format "NOTE %s %s clock latency of clk at the registers, rise: %s to %s ps" $corner $mode {*}[lmap value $clk {
      expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]]

    foreach miss [lrange $misses 0 9] { puts "  $corner $mode $miss" }
    set status [expr {[llength $misses] || !$compared ? "FAIL" : "PASS"}]
    if {$status eq "FAIL"} { incr failures }
    puts [format "%s boundary at %s in %s: %d arcs of %d ports, %d beyond %.0f ps; worst setup %+.1f ps (%s), worst hold %+.1f ps (%s)" \
      $status $corner $mode $compared [dict size $flat] [llength $misses] $limit [dict get $worst setup] \
      [dict get $worst_arc setup] [dict get $worst hold] [dict get $worst_arc hold]]
  }
}
exit [expr {$failures ? 1 : 0}]
