# Functional mode, read ahead of ercolano.sdc

# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
