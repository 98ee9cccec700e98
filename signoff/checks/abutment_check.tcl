# Two abutted copies timed from their Liberty view alone: setup and hold on the load chain at one corner

set corner $::env(ABUTMENT_CORNER)
set view [format $::env(VIEW_LIB_PATTERN) $corner]
set work [expr {[info exists ::env(ABUTMENT_WORK)] ? $::env(ABUTMENT_WORK) : "build/checks/abutment"}]
if {![file exists $view]} {
  puts "FAIL abutment at $corner: no Liberty view at $view; the views are written by 'make views'"
  exit 1
}
file mkdir $work

# West copy's chain_out straight into the east copy's chain_in, one clock for both
set netlist $work/abutment_pair.v
set file [open $netlist w]
puts $file "module abutment_pair (clk, chain_in, chain_out);"
puts $file "  input clk;"
puts $file "  input \[70:0\] chain_in;"
puts $file "  output \[70:0\] chain_out;"
puts $file "  wire \[70:0\] seam;"
puts $file "  ercolano u_west (.clk(clk), .chain_in(chain_in), .chain_out(seam));"
puts $file "  ercolano u_east (.clk(clk), .chain_in(seam), .chain_out(chain_out));"
puts $file "endmodule"
close $file

read_liberty $view
read_verilog $netlist
link_design abutment_pair

# The specification's clock, uncertainty and derates. The clock is propagated so that OpenSTA counts the
# clock tree delay that each view carries.
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Abutted pins meet without a wire, so each seam bit carries 2 fF in all: the pin and the rest as wire
set pin_capacitance [get_property [get_lib_pins {ercolano/chain_in[0]}] capacitance]
set wire [expr {max(0.0, 2.0 - $pin_capacitance)}]
foreach net [get_nets seam*] { set_load $wire $net }
puts [format "NOTE %s: chain_in pin %.2f fF, %.2f fF of wire on each seam bit" $corner $pin_capacitance $wire]

# Only the seam is constrained: the outer chain ports have no delays
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -through [get_nets seam*] -path_delay max -format full_clock_expanded
report_checks -through [get_nets seam*] -path_delay min -format full_clock_expanded

set endpoints [llength [get_pins u_east/chain_in*]]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "FAIL abutment at $corner: the seam is not timed (setup $setup, hold $hold)"
  exit 1
}
set status [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "%s abutment at %s: %d seam bits, setup slack %.1f ps, hold slack %.1f ps" $status $corner $endpoints $setup $hold]
exit [expr {$status eq "PASS" ? 0 : 1}]
