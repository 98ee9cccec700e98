# The flow's own timing report of the compact derivative's final database, one corner a session
# (REPORT_CORNER: SS or FF)

# With both corners in one session and the SPEF read once, the stock final report gave release 1.1 a hold
# of +4.3 ps at FF where sign-off read +7.3 ps. Here each corner's libraries and parasitics are read alone,
# and both modes are timed with their own files, as sign-off times them.
set corner $::env(REPORT_CORNER)
read_db $::env(REPORT_ODB)
source $::env(ERCOLANO_ROOT)/signoff/checks/corner_libs.tcl
read_corner_libs $corner
read_spef $::env(REPORT_SPEF)
source $::env(ERCOLANO_ROOT)/flow/compact/modes.tcl

foreach mode {func shift} {
  select_mode $mode
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "Report %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $mode \
    $setup [total_negative_slack -max] $hold]
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
  if {$mode eq "func"} { report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 }
}
