# scan_en in scan shift and capture, read after ercolano.sdc

# scan_en reaches the scan muxes and clock gates of both clocks, so it takes the scan ports' budget against
# each, counted from the registers that ercolano.sdc chose for $core and $fabric.
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
