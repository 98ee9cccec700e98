# Scan shift mode at 100 MHz, read ahead of ercolano.sdc

set ::clk_period 10000
set ::hclk_period 10000

# Every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets straight through the synchronizer bypass
set_case_analysis 1 [get_ports test_mode]
