# The flow's own timing report of the grade's final database, one corner a session (REPORT_CORNER: SS or FF)

# The compact derivative's report, run with the grade's modes in place of the compact ones
set root $::env(ERCOLANO_ROOT)
set source [open $root/flow/compact/report.tcl]
set script [read $source]
close $source

set old {$::env(ERCOLANO_ROOT)/flow/compact/modes.tcl}
if {[string length $script] - [string length [string map [list $old {}] $script]] != [string length $old]} {
  error "flow/compact/report.tcl does not read the compact modes once as expected"
}
eval [string map [list $old {$::env(ERCOLANO_ROOT)/flow/fast/modes.tcl}] $script]
