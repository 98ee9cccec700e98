# Modes of the speed grade, read as sign-off reads them: func at 833 ps, and release 1.1's scan shift files,
# in which scan_en is free and has the scan ports' budget against both clocks

proc select_mode {mode} {
  set flow $::env(ERCOLANO_ROOT)/flow
  unset -nocomplain ::clk_period ::hclk_period
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    set files [list $flow/fast/period.sdc $flow/func.sdc $flow/ercolano.sdc]
  } elseif {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set files [list $flow/eco1_shift.sdc $flow/ercolano.sdc $flow/eco1_scan_en.sdc]
  } else {
    error "no mode '$mode'"
  }
  # The files share $core, $fabric and $scan_budget, so they are read in one scope.
  foreach file $files { source $file }
  set_propagated_clock [all_clocks]
  sta::arrivals_invalid
}
