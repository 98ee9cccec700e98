# Die and core, fixed at RTL freeze

# The outline was derived once from the frozen netlist (the specification, section Core size) and is now held,
# so that macros, pins and the chain band stay where the floorplan table puts them whatever the netlist does.
set ::env(DIE_AREA) "0 0 112.050 178.740"
set ::env(CORE_AREA) "0.540 0.540 111.510 178.200"
unset -nocomplain ::env(CORE_UTILIZATION)
