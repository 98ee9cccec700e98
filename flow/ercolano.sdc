# Ercolano-CAX constraints, in ps and fF

# Periods: a mode file read first can set them, the flow gets the functional ones
if {![info exists ::clk_period]} { set ::clk_period 909 }
if {![info exists ::hclk_period]} { set ::hclk_period 4000 }

# Core clock
create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $::hclk_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]
set_load 2 [get_ports chain_out*]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Load chain, abutting neighbours
set_input_delay {*}$core -max 320 [get_ports chain_in*]
set_input_delay {*}$core -min 0 [get_ports chain_in*]
set_output_delay {*}$core -max 320 [get_ports chain_out*]
set_output_delay {*}$core -min 0 [get_ports chain_out*]

# Reference input
set reference_inputs [get_ports {ref_tdata* ref_tvalid}]
set_input_delay {*}$core -max 455 $reference_inputs
set_input_delay {*}$core -min 0 $reference_inputs
set_output_delay {*}$core -max 455 [get_ports ref_tready]
set_output_delay {*}$core -min 0 [get_ports ref_tready]

# Shot output
set shot_outputs [get_ports {shot_tdata* shot_tkeep* shot_tlast shot_tvalid}]
set_output_delay {*}$core -max 410 $shot_outputs
set_output_delay {*}$core -min 0 $shot_outputs
set_input_delay {*}$core -max 410 [get_ports shot_tready]
set_input_delay {*}$core -min 0 [get_ports shot_tready]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports: chains 0 to 6 shift on clk and chain 7 on hclk, each with a third of the clk period outside
set scan_budget [expr {round($::clk_period / 3.0)}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n is asynchronous and enters a two-flop synchronizer, so it gets a bound of one clk period and
# no hold check. With test_mode free (the flow) the bound also covers the synchronizer bypass.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous and enters a two-flop synchronizer in hclk: one hclk period, no hold check
set_max_delay $::hclk_period -ignore_clock_latency -from [get_ports hresetn]
# No hold check on the asynchronous fabric reset
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk and hclk
set crossing_bound [expr {min($::clk_period, $::hclk_period)}]
# Handshake requests and acknowledges go through two-flop synchronizers and the data words they qualify
# are held while the request is up, so each path from clk to hclk only needs a bound of the shorter period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Likewise from hclk to clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The synchronizers and the held data make hold between the clocks meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Likewise from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
