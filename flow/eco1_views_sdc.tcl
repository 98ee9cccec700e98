# Hand-off constraints of the routed block in scan shift

# As in eco1_views_liberty.tcl, the released script is run with the shift mode's three files in place of
# its mode file and ercolano.sdc.
set root $::env(ERCOLANO_ROOT)
set source [open $root/flow/views_sdc.tcl]
set script [read $source]
close $source

set ::env(VIEWS_MODE) shift
set files [lmap name {eco1_shift.sdc ercolano.sdc eco1_scan_en.sdc} { file join $root flow $name }]
set old "source \$::env(ERCOLANO_ROOT)/flow/\$mode.sdc\nsource \$::env(ERCOLANO_ROOT)/flow/ercolano.sdc\n"
if {[string first $old $script] < 0} { error "flow/views_sdc.tcl does not read its mode file and ercolano.sdc as expected" }
eval [string map [list $old "foreach file [list $files] { source \$file }\n"] $script]
