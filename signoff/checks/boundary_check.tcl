# Liberty views against flat timing of the block, port by port and corner by corner, within 10 ps

set script [file normalize [info script]]
set root [file normalize [file dirname $script]/../..]
set limit [expr {[info exists ::env(BOUNDARY_LIMIT_PS)] ? $::env(BOUNDARY_LIMIT_PS) : 10.0}]

# Probe constraints, the same in both sessions: functional mode, no driver, the specification's loads
proc constrain {} {
  create_clock -name clk -period 909 [get_ports clk]
  create_clock -name hclk -period 4000 [get_ports hclk]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_load 10 [all_outputs]
  set_load 2 [get_ports chain_out*]
  set_input_delay 0 -clock clk [get_ports {ref_tdata* ref_tvalid shot_tready chain_in*}]
  set_output_delay 0 -clock clk [get_ports {ref_tready shot_tdata* shot_tkeep* shot_tlast shot_tvalid chain_out*}]
  set_input_delay 0 -clock hclk [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
  set_output_delay 0 -clock hclk [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
}

# Slack of every functional port: setup and hold, rise and fall. An input that the block never reads has
# no path, which the view gives as INF and the flat session as 0, so such ports are written as INF.
proc print_slacks {{unread {}}} {
  foreach port [get_ports {ref_* shot_* chain_* ahb_*}] {
    set name [get_full_name $port]
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [expr {$name in $unread ? "INF" : [get_property $port $property]}]
    }
    puts "SLACK $name $values"
  }
}

# Flat session: the block's own database with propagated clocks. write_timing_model leaves the SDC's OCV
# derates out of the arcs (a view written with and without them is the same file), so no derate is set here.
if {[info exists ::env(BOUNDARY_SESSION)] && $::env(BOUNDARY_SESSION) eq "flat"} {
  read_db $::env(BOUNDARY_ODB)
  source $root/signoff/checks/corner_libs.tcl
  read_corner_libs $::env(BOUNDARY_CORNER)
  constrain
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
  puts $wrapper "  ercolano u_block ([join $connections {, }]);"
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
  print_slacks $unread
  exit 0
}

# Model session: the view alone. Its clock must be propagated too, or OpenSTA drops the view's own clock
# tree delay and times the block as if its registers were clocked ideally.
if {[info exists ::env(BOUNDARY_SESSION)] && $::env(BOUNDARY_SESSION) eq "model"} {
  read_liberty $::env(BOUNDARY_VIEW)
  read_verilog $::env(BOUNDARY_WRAPPER)
  link_design boundary_top
  constrain
  set_propagated_clock [all_clocks]
  print_slacks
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
  }
  close $file
  if {$status || ![dict size $slacks]} {
    puts "FAIL boundary: the $::env(BOUNDARY_CORNER) session in $tool gave no slacks, see $log"
    exit 1
  }
  return $slacks
}

set odb $::env(BOUNDARY_ODB)
set pattern $::env(VIEW_LIB_PATTERN)
set corners [expr {[info exists ::env(BOUNDARY_CORNERS)] ? $::env(BOUNDARY_CORNERS) : "SS TT FF"}]
set work [expr {[info exists ::env(BOUNDARY_WORK)] ? $::env(BOUNDARY_WORK) : "$root/build/checks/boundary"}]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
file mkdir $work
if {![file exists $odb]} {
  puts "FAIL boundary: no routed database at $odb"
  exit 1
}
foreach corner $corners {
  if {![file exists [format $pattern $corner]]} {
    puts "FAIL boundary: no Liberty view at [format $pattern $corner]; the views are written by 'make views'"
    exit 1
  }
}

set failures 0
set checks {"setup rise" "setup fall" "hold rise" "hold fall"}
foreach corner $corners {
  set ::env(BOUNDARY_CORNER) $corner
  set ::env(BOUNDARY_ODB) $odb
  set ::env(BOUNDARY_VIEW) [format $pattern $corner]
  set ::env(BOUNDARY_WRAPPER) $work/wrapper_$corner.v
  set flat [session {openroad -exit -no_init -threads 4} {BOUNDARY_SESSION flat} $work/flat_$corner.log]
  set model [session {sta -no_init -exit} {BOUNDARY_SESSION model} $work/model_$corner.log]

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

  foreach miss [lrange $misses 0 9] { puts "  $corner $miss" }
  set status [expr {[llength $misses] || !$compared ? "FAIL" : "PASS"}]
  if {$status eq "FAIL"} { incr failures }
  puts [format "%s boundary at %s: %d arcs of %d ports, %d beyond %.0f ps; worst setup %+.1f ps (%s), worst hold %+.1f ps (%s)" \
    $status $corner $compared [dict size $flat] [llength $misses] $limit [dict get $worst setup] [dict get $worst_arc setup] \
    [dict get $worst hold] [dict get $worst_arc hold]]
}
exit [expr {$failures ? 1 : 0}]
