# Early and late Liberty views of the routed block in scan shift, at one corner (VIEWS_CORNER: SS, TT or FF)

# views_liberty.tcl names the functional constraint files and view names outright, and it stays as
# released. Its text is run here with the shift mode's files and names put in, so that both modes' views
# come from the same steps. A replacement that does not find its text exactly as often as expected stops.
set root $::env(ERCOLANO_ROOT)
set source [open $root/flow/views_liberty.tcl]
set script [read $source]
close $source

set files [lmap name {eco1_shift.sdc ercolano.sdc eco1_scan_en.sdc} { file join $root flow $name }]
set replacements [list \
  {[list $::env(ERCOLANO_ROOT)/flow/func.sdc $::env(ERCOLANO_ROOT)/flow/ercolano.sdc]} "\[list $files\]" 1 \
  {ercolano_${corner}_} {ercolano_shift_${corner}_} 4]
foreach {old new count} $replacements {
  set found [expr {([string length $script] - [string length [string map [list $old {}] $script]]) / [string length $old]}]
  if {$found != $count} { error "flow/views_liberty.tcl has '$old' $found times, $count expected" }
  set script [string map [list $old $new] $script]
}
eval $script
