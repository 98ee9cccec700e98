# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, except in the synchronizers

# Synchronizer instances, from the hierarchical netlist that synthesis wrote
proc synchronizer_paths {netlist} {
  set children [dict create]
  set module ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[^\s(]+)} $line -> name]} {
      set module [string trimleft $name \\]
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type instance]} {
      dict lappend children $module [list [string trimleft $type \\] [string trimleft $instance \\]]
    }
  }
  close $file

  set found {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $pending]} {
    set pending [lassign $pending next]
    lassign $next module prefix
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type instance
      if {[regexp {^cax_(reset_)?sync(\$|$)} $type]} {
        lappend found "$prefix$instance"
      } else {
        lappend pending [list $type "$prefix$instance/"]
      }
    }
  }
  return $found
}

set db [ord::get_db]
set block [ord::get_db_block]
set synchronizers [synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v]
if {![llength $synchronizers]} {
  error "no cax_sync or cax_reset_sync instance found in the netlist"
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend other "[$inst getName] ($master)" }
    continue
  }

  set name [$inst getName]
  set in_synchronizer 0
  foreach path $synchronizers {
    if {[string match "$path/*" $name]} { set in_synchronizer 1 }
  }
  if {$in_synchronizer} {
    incr kept
    continue
  }

  # The scan flop takes the register's name, so later checks still find it.
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  if {$output ne "NULL"} { [$scan findITerm QN] connect $output }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, $kept synchronizer flops kept in [llength $synchronizers] synchronizers"
if {[llength $other]} {
  puts "Scan swap: [llength $other] flops or latches without a scan twin: [lrange $other 0 19]"
}
if {!$kept} {
  error "the synchronizer flops were not recognised by name"
}
