# Scan shift and capture at 100 MHz, read ahead of ercolano.sdc and followed by eco1_scan_en.sdc

set ::clk_period 10000
set ::hclk_period 10000

# The tester drives the resets straight through the synchronizer bypass
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that shift, capture and the switch between them are all timed. Held at 1 it
# would also stop the rising edge at every ASAP7 clock gate in OpenSTA, and the gated registers with it.
