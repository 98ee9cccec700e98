# Hold of the compact derivative's final database by class of path (port, scan hop, SRAM input,
# functional), in both modes at one corner a session (REPORT_CORNER: SS or FF), for the run record.
# It reads the database and parasitics as flow/compact/report.tcl does and changes nothing.

set corner $::env(REPORT_CORNER)
set under [expr {[info exists ::env(HOLD_UNDER_PS)] ? $::env(HOLD_UNDER_PS) : 10.0}]
read_db $::env(REPORT_ODB)
source $::env(ERCOLANO_ROOT)/signoff/checks/corner_libs.tcl
read_corner_libs $corner
read_spef $::env(REPORT_SPEF)
source $::env(ERCOLANO_ROOT)/flow/compact/modes.tcl

proc path_class {path_end} {
  set end [$path_end pin]
  set start [get_property $path_end startpoint]
  if {[$end is_top_level_port] || [$start is_top_level_port]} { return port }
  if {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} { return sram }
  if {[get_name [$end port]] eq "SI"} { return scan }
  return functional
}

foreach mode {func shift} {
  select_mode $mode
  set counts [dict create port 0 scan 0 sram 0 functional 0]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $under -group_path_count 100000 -endpoint_path_count 1] {
    set class [path_class $path_end]
    dict incr counts $class
    set slack [get_property $path_end slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name [$path_end pin]]]
    }
  }
  dict for {class count} $counts {
    set text [expr {[dict exists $worst $class] ? [format ", worst %.1f ps at %s" {*}[dict get $worst $class]] : ""}]
    puts [format "Hold %s %s %s: %d endpoints under %.1f ps%s" $corner $mode $class $count $under $text]
  }
}
