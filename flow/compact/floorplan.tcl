# Die and core of the compact derivative, fixed

# The specification's section Compact derivative sizes the core for 65% starting utilization at 1.6 times
# as tall as wide: 1,908 sites by 611 rows, 103.032 by 164.970 um, in a die two rows larger on every side.
# One row or two sites more already fail the outline goal, so the numbers are held, not derived.
set ::env(DIE_AREA) "0 0 104.112 166.050"
set ::env(CORE_AREA) "0.540 0.540 103.572 165.510"
unset -nocomplain ::env(CORE_UTILIZATION)
