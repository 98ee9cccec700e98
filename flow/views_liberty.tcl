# Liberty view of the routed block at one corner (VIEWS_CORNER: SS, TT or FF)

# One corner a session: with several loaded, the fast view would get the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $::env(VIEWS_ODB)
# The platform's releases of each cell group, as its config.mk names them
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
# The SRAMs have a typical view only, read at every corner
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $library/$master.lib
}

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
write_timing_model -library_name ercolano_$corner -cell_name ercolano $views/ercolano_$corner.lib
if {$corner eq "SS"} {
  write_sdc $views/ercolano.sdc
}
file delete $constraints
