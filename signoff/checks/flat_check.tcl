# Two abutted copies of the routed block timed flat at one corner, against the block alone in the same tool

set script [file normalize [info script]]
set root [file normalize [file dirname $script]/../..]
set corner $::env(FLAT_CORNER)
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "$root/build/checks/flat"}]
set driver_cell [expr {[info exists ::env(FLAT_DRIVER)] ? $::env(FLAT_DRIVER) : "BUFx12f_ASAP7_75t_SL"}]
set bad [expr {[info exists ::env(FLAT_BAD)] ? $::env(FLAT_BAD) : ""}]
set traced [expr {[info exists ::env(FLAT_ENDPOINTS)] ? $::env(FLAT_ENDPOINTS) : ""}]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set modes {func shift}
set copies {west east}
set views {alone flat}

# Each mode's constraint files in flow/, release 1.0's unless FLAT_FUNC_SDC or FLAT_SHIFT_SDC names others
set mode_files [dict create]
foreach name $modes {
  set setting FLAT_[string toupper $name]_SDC
  set files [expr {[info exists ::env($setting)] ? [string trim $::env($setting)] : ""}]
  dict set mode_files $name [expr {$files eq "" ? [list $name.sdc ercolano.sdc] : $files}]
}
source $root/signoff/checks/clk_period.tcl
if {[catch clk_period_override override]} {
  puts "FAIL flat at $corner: $override"
  exit 1
}

# Block ports as {name direction high}, high empty for a single bit
proc block_ports {text} {
  set ports {}
  foreach {match direction high name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;} $text] {
    lappend ports [list $name $direction $high]
  }
  return $ports
}

# The pair's net at a copy's port: the seam, the chip's clock drivers or a port of the pair
proc pair_net {side port} {
  if {$port in {clk hclk}} { return ${port}_copies }
  if {($side eq "west" && $port eq "chain_out") || ($side eq "east" && $port eq "chain_in")} { return seam }
  return ${side}_$port
}

# Corner Liberty
# sta has no database. corner_libs.tcl and the budgets' mean clock arrival (sdc.tcl) only ask it which
# masters are macros, so a stand-in answers with the netlist's cells that have a Liberty file of their own.
proc stand_in_database {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set ::macros {}
  foreach {match cell} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(} $text] {
    if {$cell ni $::macros && [file exists $directory/$cell.lib]} { lappend ::macros $cell }
  }
  namespace eval ::ord {}
  namespace eval ::flat {}
  proc ::ord::get_db {} { return ::flat::database }
  proc ::flat::database {method} { return ::flat::library }
  proc ::flat::library {method} { return [lmap name $::macros { set _ ::flat::master_$name }] }
  proc ::flat::master {name method} { dict get [dict create isBlock 1 getName $name] $method }
  foreach name $::macros { interp alias {} ::flat::master_$name {} ::flat::master $name }
  return [block_ports $text]
}

# The kit's clock gates put a condition on ENA and SE on their falling CLK to GCLK arc. With SE held at 1
# (shift), OpenSTA then drops the arc's default and the gated clocks lose their rising edge, which leaves
# half of the registers unclocked. Sign-off reads a copy without that condition, and so do we.
proc mended_liberty {file} {
  set channel [open $file rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $file]} { set text [zlib gunzip $text] }
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  return [list $count $text]
}

# Session
# One view and one mode at one corner, started by the driver below. It prints FIGURE lines (the worst path
# of each kind, slacks in ps) and writes every endpoint's slack and every driver without parasitics to files.
if {[info exists ::env(FLAT_SESSION)]} {
  set view $::env(FLAT_SESSION)
  set mode $::env(FLAT_MODE)
  stand_in_database $netlist
  source $root/signoff/checks/corner_libs.tcl
  rename read_liberty ::flat::read_liberty
  proc read_liberty {file} {
    set mended $::work/liberty/[file rootname [file tail $file]]
    ::flat::read_liberty [expr {[file exists $mended] ? $mended : $file}]
  }
  read_corner_libs $corner
  rename read_liberty {}
  rename ::flat::read_liberty read_liberty

  read_verilog $netlist
  if {$view eq "alone"} {
    link_design ercolano
    read_spef $spef
  } else {
    read_verilog $work/flat_pair.v
    link_design flat_pair
    read_spef -path u_west $spef
    if {"spef" in $bad} {
      puts "NOTE bad input: no parasitics inside u_east"
    } else {
      read_spef -path u_east $spef
    }
    read_spef $work/flat_stitch.spef
  }

  # Drivers without a parasitic network, and drivers with loads outside theirs
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $report -> count bare partial]} {
    puts "ERROR report_parasitic_annotation unreadable"
    exit 1
  }
  set bare [lmap line [split [string trim $bare] \n] { string trim $line }]
  if {[llength $bare] != $count} {
    puts "ERROR report_parasitic_annotation lists [llength $bare] of $count unannotated drivers"
    exit 1
  }
  set file [open $work/unannotated_${corner}_${mode}_$view.txt w]
  puts $file [join $bare \n]
  close $file
  puts "FIGURE annotation $count $partial"

  # Constraints
  # The budgets count from the mean clock arrival, which sdc.tcl measures on the propagated tree.
  set ::clock_tree_built 1
  set files [dict get $mode_files $mode]

  # CHECK_CLK_PERIOD stands in for clk's period in func. ::clk_period is held at it, so that every budget
  # that the files derive from the period follows too.
  if {$mode eq "func" && $override ne ""} {
    set ::clk_period $override
    trace add variable ::clk_period write [list apply {{value args} { set ::clk_period $value }} $override]
  }
  if {$view eq "alone"} {
    foreach file $files { uplevel #0 [list source $root/flow/$file] }
  } else {
    # Each copy reads the block's own constraints, its port names mapped to the pair's ports. The clocks
    # are created once, and each copy's budgets count from its own register at the mean arrival. Both
    # copies' case analysis comes first, since it moves the clock arrival that the budgets count from.
    namespace eval ::flat::sdc {
      variable side ""
      variable matched [dict create]
      proc get_ports {patterns} {
        variable side
        variable matched
        set found {}
        foreach pattern $patterns {
          set ports [::sta::get_ports -quiet [expr {$pattern in {clk hclk} ? $pattern : "${side}_$pattern"}]]
          if {![dict exists $matched $pattern] || [llength $ports]} { dict set matched $pattern [llength $ports] }
          lappend found {*}$ports
        }
        return $found
      }
      proc all_inputs {} {
        variable side
        concat [::sta::get_ports {clk hclk}] [::sta::get_ports -quiet -filter "direction == input" ${side}_*]
      }
      proc all_outputs {} {
        variable side
        ::sta::get_ports -quiet -filter "direction == output" ${side}_*
      }
      proc create_clock {args} {
        set name [lindex $args [lsearch -exact $args -name]+1]
        if {![llength [::sta::get_clocks -quiet $name]]} { ::sta::create_clock {*}$args }
      }
      proc own_reference {command arguments} {
        variable side
        set at [lsearch -exact $arguments -reference_pin]
        if {$at >= 0} {
          set name [::sta::get_full_name [lindex $arguments $at+1]]
          regsub {^u_(west|east)/} $name "u_$side/" name
          lset arguments $at+1 [::sta::get_pins $name]
        }
        ::sta::$command {*}$arguments
      }
      proc set_input_delay {args} { own_reference set_input_delay $args }
      proc set_output_delay {args} { own_reference set_output_delay $args }
    }
    foreach file $files {
      foreach side $copies {
        set ::flat::sdc::side $side
        namespace eval ::flat::sdc [list source $root/flow/$file]
      }
    }
    dict for {pattern count} $::flat::sdc::matched {
      if {!$count} {
        puts "ERROR the constraints' port pattern '$pattern' matches no port of either copy"
        exit 1
      }
    }
  }
  set clock [get_clocks -quiet clk]
  if {![llength $clock]} {
    puts "ERROR no clock clk from [join $files { }]"
    exit 1
  }
  puts "FIGURE period [get_property $clock period]"

  # As in sign-off, the parasitics are read again after the constraints, because a load set after the
  # first arrival reaches its net's reduced model only then. In the pair only the port nets carry one.
  read_spef {*}[expr {$view eq "alone" ? $spef : "$work/flat_stitch.spef"}]
  foreach clock [all_clocks] { set_propagated_clock $clock }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "NOTE $mode budgets count from [string map {, " at "} $key]"
  }

  # Bad input: 12 ns on seam bit 0, beyond the period of either mode
  if {"seam" in $bad && $view eq "flat"} {
    set pins {}
    foreach net {u_west/chain_out[0] u_east/chain_in[0]} {
      lappend pins {*}[get_pins -of_objects [get_nets $net] -filter "is_hierarchical == 0"]
    }
    lassign $pins driver load
    set_assigned_delay -net -from $driver -to $load 12000
    puts "NOTE bad input: 12 ns assigned to the wire from [get_full_name $driver] to [get_full_name $load]"
  }

  # Kind of path: inside one copy, across the seam, or from or to a port with its budget (the outer
  # chain ports apart)
  proc copy_of {object} {
    set name [get_full_name $object]
    if {[regexp {^u_(west|east)/} $name -> side] || [regexp {^(west|east)_} $name -> side]} { return $side }
    return ""
  }
  proc kind {start end} {
    foreach pin [list $start $end] {
      if {[$pin is_top_level_port]} {
        set port [regsub {^(west|east)_} [get_full_name $pin] {}]
        return [string trimleft "[copy_of $pin]_[expr {[string match chain_* $port] ? "chain" : "ports"}]" _]
      }
    }
    if {[copy_of $start] ne [copy_of $end]} { return seam }
    return [string trimleft "[copy_of $start]_internal" _]
  }

  # Worst path of each kind. Each search starts from one group of startpoints, so that a worse path of
  # another kind into the same endpoint can't hide it.
  set starts [dict create inputs [all_inputs -no_clocks]]
  foreach cell [all_registers -cells] {
    dict lappend starts "registers [copy_of $cell]" $cell
  }
  set worst [dict create]
  set endpoint_file [open $work/endpoints_${corner}_${mode}_$view.tsv w]
  set timed 0
  foreach {check side} {setup max hold min} {
    dict for {group objects} $starts {
      foreach path [find_timing_paths -from $objects -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set key [list [kind $start $end] $check]
        if {![dict exists $worst $key]} { dict set worst $key [list 1e30 0 0 "" ""] }
        lassign [dict get $worst $key] least violators endpoints start_name end_name
        incr endpoints
        if {$slack < 0} { incr violators }
        if {$slack < $least} { lassign [list $slack [get_full_name $start] [get_full_name $end]] least start_name end_name }
        dict set worst $key [list $least $violators $endpoints $start_name $end_name]
      }
    }

    # Every endpoint's worst path, and the worst slack of all, which the kinds must reach between them
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      incr timed
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      puts $endpoint_file "$check\t[get_full_name $end]\t$slack\t[kind $start $end]"
    }
    puts [format "FIGURE total %s %.4f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  }
  close $endpoint_file
  dict for {key entry} $worst {
    lassign $key kind check
    lassign $entry slack violators endpoints start end
    puts [format "FIGURE %s %s %.4f %d %d %s %s" $kind $check $slack $violators $endpoints $start $end]
  }
  puts "FIGURE endpoints $timed"

  # Worst paths in full
  set report $work/paths_${corner}_${mode}_$view.rpt
  file delete $report
  dict for {key entry} $worst {
    lassign $key kind check
    lassign $entry slack violators endpoints start end
    set file [open $report a]
    puts $file "\n==== $kind $check"
    close $file
    report_checks -from [concat [get_pins -quiet $start] [get_ports -quiet $start]] \
      -to [concat [get_pins -quiet $end] [get_ports -quiet $end]] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -format full_clock_expanded -fields {slew cap} -digits 2 >> $report
  }

  # Further endpoints named by their block names, in each copy of the pair
  foreach name $traced {
    set pins [expr {$view eq "alone" ? [list $name] : [list u_west/$name u_east/$name west_$name east_$name]}]
    set found [concat [get_pins -quiet $pins] [get_ports -quiet $pins]]
    foreach side {max min} {
      set file [open $report a]
      puts $file "\n==== $name [expr {$side eq "max" ? "setup" : "hold"}]"
      close $file
      if {[llength $found]} {
        report_checks -to $found -path_delay $side -group_path_count [llength $found] -format full_clock_expanded \
          -fields {slew cap} -digits 2 >> $report
      }
    }
  }

  # Clock arrival at the registers
  foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [lmap {pin corners} $pins { lindex [dict values $corners] 0 }]
    puts [format "NOTE %s %s arrival at the registers: mean %.1f ps, %.1f to %.1f ps" $mode $clock \
      [sta::time_sta_ui [lindex [dict values $means] 0]] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
      [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
  }
  puts "SESSION END"
  exit 0
}

# Driver
# It writes the pair's netlist, the parasitics of the nets that cross a copy's edge and the mended Liberty,
# runs the four sessions of the corner side by side with one thread each, and compares what they print.
if {$corner ni {SS TT FF}} {
  puts "FAIL flat at $corner: the corner is none of SS, TT and FF"
  exit 1
}
foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    puts "FAIL flat at $corner: no $file"
    exit 1
  }
}
foreach word $bad {
  if {$word ni {spef seam}} {
    puts "FAIL flat at $corner: FLAT_BAD holds '$word', neither spef nor seam"
    exit 1
  }
}

# Period of clk in each mode from its files, as the sessions will read them
set periods [dict create]
foreach mode $modes {
  set files [dict get $mode_files $mode]
  if {[catch {constraint_clk_period [lmap file $files { set file $root/flow/$file }]} period]} {
    puts "FAIL flat at $corner in $mode: $period"
    dict set periods $mode ""
    continue
  }
  set origin "from [join $files { }]"
  if {$mode eq "func" && $override ne ""} {
    set origin [format "from CHECK_CLK_PERIOD, where %s gives %g ps" [join $files { }] $period]
    set period $override
  }
  dict set periods $mode $period
  puts [format "NOTE %s %s: clk period %g ps %s" $corner $mode $period $origin]
}
if {"" in [dict values $periods]} { exit 1 }

file mkdir $work/liberty
set ports [stand_in_database $netlist]
if {![llength $ports]} {
  puts "FAIL flat at $corner: no port declarations in $netlist"
  exit 1
}

# Mended copies of the corner's Liberty files that need one
source $root/signoff/checks/corner_libs.tcl
set liberty_files {}
rename read_liberty ::flat::read_liberty
proc read_liberty {file} { lappend ::liberty_files $file }
read_corner_libs $corner
rename read_liberty {}
rename ::flat::read_liberty read_liberty
set mended 0
foreach file $liberty_files {
  set copy $work/liberty/[file rootname [file tail $file]]
  file delete $copy
  lassign [mended_liberty $file] count text
  if {!$count} continue
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  incr mended
}
puts "NOTE $corner: [llength $liberty_files] Liberty files, $mended read through a copy without the clock gates' arc condition"

# Pair netlist
# u_west's chain_out abuts u_east's chain_in. The chip's clk and hclk each drive both copies through one
# buffer, and every other port of either copy is a port of the pair.
set names {clk hclk}
set declarations {"  input clk;" "  input hclk;" "  wire clk_copies;" "  wire hclk_copies;"}
set connections {}
foreach port $ports {
  lassign $port name direction high
  set width [expr {$high eq "" ? "" : "\[$high:0\] "}]
  if {$name eq "chain_in"} { lappend declarations "  wire ${width}seam;" }
  foreach side $copies {
    set net [pair_net $side $name]
    if {[string match ${side}_* $net]} {
      lappend names $net
      lappend declarations "  $direction $width$net;"
    }
    dict lappend connections $side ".$name\($net\)"
  }
}
set file [open $work/flat_pair.v w]
puts $file "module flat_pair ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $driver_cell u_clk_driver (.A(clk), .Y(clk_copies));"
puts $file "  $driver_cell u_hclk_driver (.A(hclk), .Y(hclk_copies));"
foreach side $copies {
  puts $file "  ercolano u_$side ([join [dict get $connections $side] {, }]);"
}
puts $file "endmodule"
close $file

# Parasitics across the edges
# read_spef -path annotates the nets inside a copy but leaves out every net that leaves the copy through a
# port, since OpenSTA looks parasitics up on the top-level net. Each such net is written again at the top,
# both copies' halves joined where the port was: the seam bits at the abutment, clk and hclk at the
# driver's output, any other port at the pair's own port. Coupling capacitance is grounded, as read_spef
# does by default.
proc read_port_nets {spef} {
  set file [open $spef]
  fconfigure $file -buffersize 1048576
  set header {}
  set names [dict create]
  set nets [dict create]
  set state header
  while {[gets $file line] >= 0} {
    switch -glob -- $state,$line {
      {header,\*NAME_MAP} { set state map }
      {header,\*DIVIDER *} { lappend header "*DIVIDER /" }
      {header,\**} { lappend header $line }
      {map,\*PORTS} { set state ports }
      {map,\**} { dict set names {*}[split $line] }
      {*,\*D_NET *} { set net [lindex [split $line] 1]; set net_ports {}; set lines {}; set state conn }
      {conn,\*P *} { lappend net_ports [lindex [split $line] 1]; lappend lines $line }
      {conn,\*CAP} { if {[llength $net_ports]} { set state keep; lappend lines $line } else { set state skip } }
      {conn,*} { lappend lines $line }
      {keep,\*END} { dict set nets $net [list $net_ports $lines]; set state between }
      {keep,*} { lappend lines $line }
    }
  }
  close $file
  return [list $header $names $nets]
}

# junctions: {side {port {top_net node}}}; heads: {top_net {connection lines of the pair's own pins}}
proc write_stitch {file_name header names nets junctions heads} {
  set capacitors [dict create]
  set resistors [dict create]
  set serial [dict create]
  set conns $heads
  dict for {index entry} $nets {
    lassign $entry net_ports lines
    if {[llength $net_ports] != 1} { error "block net [dict get $names $index] reaches the ports $net_ports" }
    set port [lindex $net_ports 0]
    dict for {side map} $junctions {
      if {![dict exists $map $port]} continue
      lassign [dict get $map $port] top junction
      set rename [dict create $port $junction]
      set section ""
      foreach line $lines {
        set fields [regexp -all -inline {\S+} $line]
        switch -glob -- [lindex $fields 0] {
          {\*I} {
            lassign [split [lindex $fields 1] :] instance pin
            set name "u_$side/[string map {\\/ \\/ / \\/} [dict get $names $instance]]:$pin"
            dict set rename [lindex $fields 1] $name
            dict lappend conns $top [join [lreplace $fields 1 1 $name]]
            continue
          }
          {\*[A-Z]*} { set section [lindex $fields 0]; continue }
        }
        if {$section ni {*CAP *RES}} continue
        set nodes {}
        foreach node [lrange $fields 1 end-1] {
          if {![dict exists $rename $node] && [string first "$index:" $node] == 0} {
            dict incr serial $top
            dict set rename $node "$top:[dict get $serial $top]"
          }
          lappend nodes [expr {[dict exists $rename $node] ? [dict get $rename $node] : ""}]
        }
        if {$section eq "*RES"} {
          if {"" in $nodes} { error "resistor to another net in [dict get $names $index]: $line" }
          dict lappend resistors $top [list {*}$nodes [lindex $fields end]]
        } else {
          set own [lsearch -inline -not $nodes ""]
          if {$own eq ""} { error "capacitor on no node of [dict get $names $index]: $line" }
          dict lappend capacitors $top [list $own [lindex $fields end]]
        }
      }
    }
  }
  set file [open $file_name w]
  puts $file [join $header \n]
  set written 0
  dict for {top lines} $conns {
    if {![dict exists $capacitors $top]} continue
    set grounded [dict create]
    set total 0.0
    foreach capacitor [dict get $capacitors $top] {
      lassign $capacitor node value
      dict set grounded $node [expr {([dict exists $grounded $node] ? [dict get $grounded $node] : 0.0) + $value}]
      set total [expr {$total + $value}]
    }
    puts $file "\n*D_NET $top $total\n*CONN\n[join $lines \n]\n*CAP"
    set count 0
    dict for {node value} $grounded { puts $file "[incr count] $node $value" }
    puts $file "*RES"
    set count 0
    foreach resistor [expr {[dict exists $resistors $top] ? [dict get $resistors $top] : {}}] {
      puts $file "[incr count] [join $resistor]"
    }
    puts $file "*END"
    incr written
  }
  close $file
  return $written
}

lassign [read_port_nets $spef] header names nets
set junctions [dict create]
set heads [dict create]
foreach port $ports {
  lassign $port name direction high
  set bits [list $name]
  if {$high ne ""} {
    set bits {}
    for {set bit 0} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  }
  foreach side $copies {
    set net [pair_net $side $name]
    foreach bit $bits {
      set top $net[string range $bit [string length $name] end]
      if {$net in {clk_copies hclk_copies}} {
        set node "u_${name}_driver:Y"
        dict set heads $top [list "*I $node O *D $driver_cell"]
      } elseif {$net eq "seam"} {
        set node "$top:0"
        dict set heads $top {}
      } else {
        set node $top
        dict set heads $top [list "*P $top [expr {$direction eq "input" ? "I" : "O"}]"]
      }
      dict set junctions $side $bit [list $top $node]
    }
  }
}
if {[catch {write_stitch $work/flat_stitch.spef $header $names $nets $junctions $heads} written]} {
  puts "FAIL flat at $corner: the port nets of $spef can't be joined: $written"
  exit 1
}
puts "NOTE $corner: [dict size $nets] port nets of the block, written as $written nets of the pair"

# Sessions
set started [clock seconds]
set sessions {}
foreach view $views {
  foreach mode $modes {
    set log $work/${view}_${corner}_$mode.log
    set ::env(FLAT_SESSION) $view
    set ::env(FLAT_MODE) $mode
    lappend sessions [list $view $mode $log [open "|[list sta -no_init -no_splash -exit -threads 1 $script >& $log]" w]]
  }
}
unset ::env(FLAT_SESSION) ::env(FLAT_MODE)
set figures [dict create]
foreach session $sessions {
  lassign $session view mode log channel
  set failed [catch {close $channel}]
  set file [open $log]
  set ended 0
  foreach line [split [read $file] \n] {
    if {[regexp {^FIGURE (annotation|endpoints|period) (.*)$} $line -> name values]} {
      dict set figures $mode $view $name $values
    } elseif {[regexp {^FIGURE total (setup|hold) (\S+)$} $line -> check slack]} {
      dict set figures $mode $view total $check $slack
    } elseif {[regexp {^FIGURE (\S+) (setup|hold) (\S+) (\d+) (\d+) (\S+) (\S+)$} $line -> kind check slack violators endpoints start end]} {
      dict set figures $mode $view kind $kind $check [list $slack $violators $endpoints $start $end]
    } elseif {[regexp {^NOTE (.*)$} $line -> note]} {
      puts "NOTE $corner $view $note"
    } elseif {[regexp {^(ERROR|Error:?) (.*)$} $line]} {
      puts "  $corner $view $mode: $line"
    } elseif {$line eq "SESSION END"} {
      set ended 1
    }
  }
  close $file
  if {$failed || !$ended} { dict set figures $mode $view stopped 1 }
}
puts [format "NOTE %s: four sessions in %d s" $corner [expr {[clock seconds] - $started}]]

# Every endpoint's slack as {check {block endpoint {side {slack kind}}}}, the side empty for the block alone
proc endpoint_slacks {file_name} {
  set slacks [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] check endpoint slack kind
    set side ""
    if {![regexp {^u_(west|east)/(.*)$} $endpoint -> side endpoint]} { regexp {^(west|east)_(.*)$} $endpoint -> side endpoint }
    dict set slacks $check $endpoint $side [list $slack $kind]
  }
  close $file
  return $slacks
}

# A driver without parasitics alone, named as it is in one copy of the pair
proc in_copy {side name} {
  expr {[string match */* $name] ? "u_$side/$name" : "${side}_$name"}
}

proc signed {value} {
  if {$value eq ""} { return none }
  return [format %+.1f $value]
}
proc kind_slack {figures kind check} {
  expr {[dict exists $figures kind $kind $check] ? [lindex [dict get $figures kind $kind $check] 0] : ""}
}

# Comparison and verdict, mode by mode
set failures 0
foreach mode $modes {
  set errors {}
  set inside ""
  foreach view $views {
    if {[dict exists $figures $mode $view stopped]} {
      lappend errors "the $view session stopped, see $work/${view}_${corner}_$mode.log"
    }
  }
  if {[llength $errors]} {
    puts "FAIL flat at $corner in $mode: [join $errors {; }]"
    incr failures
    continue
  }
  set alone [dict get $figures $mode alone]
  set flat [dict get $figures $mode flat]

  # The sessions' clk against the files' period
  foreach view $views {
    set timed [expr {[dict exists $figures $mode $view period] ? [dict get $figures $mode $view period] : "none"}]
    if {![string is double -strict $timed] || abs($timed - [dict get $periods $mode]) > 0.01} {
      lappend errors [format "the %s session timed clk at %s ps, not at %g ps" $view $timed [dict get $periods $mode]]
    }
  }

  # Parasitics: the pair may leave out only the block's own unconnected drivers, in each copy, and the
  # chip's two nets into the clock drivers, which have no wire here
  set expected {clk hclk}
  set file [open $work/unannotated_${corner}_${mode}_alone.txt]
  foreach name [split [string trim [read $file]] \n] {
    foreach side $copies { lappend expected [in_copy $side $name] }
  }
  close $file
  set file [open $work/unannotated_${corner}_${mode}_flat.txt]
  set found [split [string trim [read $file]] \n]
  close $file
  set missing [lmap name $found { if {$name in $expected} continue; set name }]
  lassign [dict get $alone annotation] alone_count alone_partial
  lassign [dict get $flat annotation] flat_count flat_partial
  if {[llength $missing] || $alone_partial || $flat_partial} {
    lappend errors [format "parasitics: %d drivers of the pair without them beyond the block's own (%s), %d and %d partly annotated alone and flat" \
      [llength $missing] [join [lrange $missing 0 2] {, }] $alone_partial $flat_partial]
  }
  puts "NOTE $corner $mode: $alone_count drivers without parasitics alone and $flat_count in the pair, [llength $missing] of them unexpected"

  # Worst slack of each kind
  set misses {}
  foreach view $views {
    set kinds [expr {$view eq "alone" ? {internal ports chain} : {west_internal east_internal seam west_ports east_ports west_chain east_chain}}]
    set words {}
    foreach kind $kinds {
      set pair {}
      foreach check {setup hold} {
        set slack [kind_slack [dict get $figures $mode $view] $kind $check]
        lappend pair "$check [signed $slack]"
        if {$slack eq ""} { lappend errors "no $check path of the kind '$kind' $view" }
        if {$view eq "flat" && $slack ne "" && $slack < 0} {
          lassign [dict get $flat kind $kind $check] slack violators endpoints start end
          lappend misses [format "%s %s %.1f ps at %s from %s, %d endpoints below 0" [string map {_ " "} $kind] $check \
            $slack $end $start $violators]
        }
      }
      lappend words "[string map {_ " "} $kind] [join $pair { }]"
    }
    puts "  $corner $mode $view: [join $words {, }] ps"

    # The kinds must hold the worst slack of all
    foreach check {setup hold} {
      set total [dict get $figures $mode $view total $check]
      set least [tcl::mathfunc::min {*}[lmap kind [dict keys [dict get $figures $mode $view kind]] {
        set slack [kind_slack [dict get $figures $mode $view] $kind $check]
        expr {$slack eq "" ? 1e30 : $slack}
      }]]
      if {abs($total - $least) > 0.01} {
        lappend errors [format "%s %s: worst slack %.2f ps, worst of the kinds %.2f ps" $view $check $total $least]
      }
    }
  }

  # Flat minus alone: the worst slack inside the copies against the block's, and endpoint by endpoint
  # (the seam's endpoints apart, which alone count from the chain budget)
  set alone_slacks [endpoint_slacks $work/endpoints_${corner}_${mode}_alone.tsv]
  set flat_slacks [endpoint_slacks $work/endpoints_${corner}_${mode}_flat.tsv]
  foreach check {setup hold} {
    set largest ""
    set compared 0
    set ranges [dict create internal {} ports {}]
    dict for {endpoint sides} [dict get $flat_slacks $check] {
      if {![dict exists $alone_slacks $check $endpoint ""]} continue
      set alone_slack [lindex [dict get $alone_slacks $check $endpoint ""] 0]
      dict for {side entry} $sides {
        lassign $entry flat_slack flat_kind
        if {$flat_kind eq "seam"} continue
        incr compared
        set difference [expr {$flat_slack - $alone_slack}]
        set group [expr {[string match *_internal $flat_kind] ? "internal" : "ports"}]
        lassign [dict get $ranges $group] low high
        dict set ranges $group [list [expr {$low eq "" ? $difference : min($low, $difference)}] \
          [expr {$high eq "" ? $difference : max($high, $difference)}]]
        if {$largest eq "" || $difference < [lindex $largest 0]} {
          set largest [list $difference [in_copy $side $endpoint] $alone_slack $flat_slack]
        }
      }
    }
    set flat_worst ""
    foreach kind {west_internal east_internal west_ports east_ports west_chain east_chain} {
      set slack [kind_slack $flat $kind $check]
      if {$slack ne "" && ($flat_worst eq "" || $slack < $flat_worst)} {
        lassign [list $slack [lindex [dict get $flat kind $kind $check] 4]] flat_worst flat_end
      }
    }
    set alone_worst [dict get $alone total $check]
    if {$largest eq "" || $flat_worst eq ""} {
      lappend errors "no $check slack to compare"
      continue
    }
    lassign $largest difference endpoint alone_slack flat_slack
    set spans [lmap group {internal ports} {
      lassign [dict get $ranges $group] low high
      expr {$low eq "" ? "$group none" : [format "%s %+.2f to %+.2f" $group $low $high]}
    }]
    puts [format "  %s %s %s, flat minus alone: worst inside a copy %s against %s ps (%s ps); at %d endpoints %s ps; largest drop %s ps at %s (%s to %s ps)" \
      $corner $mode $check [signed $flat_worst] [signed $alone_worst] [signed [expr {$flat_worst - $alone_worst}]] \
      $compared [join $spans {, }] [signed $difference] $endpoint [signed $alone_slack] [signed $flat_slack]]
    if {$check eq "hold"} {
      set inside $flat_worst
      puts [format "DELTA %s %s %.1f %.1f %+.1f %s" $corner $mode $alone_worst $flat_worst [expr {$flat_worst - $alone_worst}] $flat_end]
    }
  }

  foreach line [lrange [concat $errors $misses] 0 9] { puts "  $corner $mode $line" }
  set status [expr {[llength $errors] || [llength $misses] ? "FAIL" : "PASS"}]
  if {$status eq "FAIL"} { incr failures }
  set seam [kind_slack $flat seam hold]
  puts [format "%s flat at %s in %s: %d misses inside the copies or at the seam, %d check errors; worst hold %s ps inside a copy, %s at the seam" \
    $status $corner $mode [llength $misses] [llength $errors] [signed $inside] \
    [expr {$seam eq "" ? "not timed" : "[signed $seam] ps"}]]
}
exit [expr {$failures ? 1 : 0}]
