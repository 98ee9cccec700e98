# Flow constraints of the compact derivative: both modes' hold checks in one set

# The block's constraints leave scan_en and test_mode free, as release 1.0's flow did, so that the
# functional paths and the scan hops are both timed. Release 1.0's flow left the paths from scan_en to the
# scan muxes and clock gates untimed, and they missed hold by 2.7 ps at FF once release 1.1's shift mode
# timed them. Here scan_en gets the hold side of release 1.1's budget (flow/eco1_scan_en.sdc): no time
# outside, against both clocks. Hold checks do not depend on the period, so the functional periods serve
# both modes. The setup side of the shift budget (3.333 ns of a 10 ns period) does not fit the functional
# period that this set times with: at 909 ps it made the clock gates' SE miss by 175 ps, a path that shift
# times at 10 ns and func holds constant. Its setup is therefore timed from no time outside, which leaves
# the tree 909 ps where the shift mode gives it 6.7 ns. Sign-off and the last fix read each mode's own files.
source $::env(ERCOLANO_ROOT)/flow/repair.sdc

set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
