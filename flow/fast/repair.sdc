# Flow constraints of the 1.2 GHz speed grade: the compact derivative's set (both modes' hold checks, with
# scan_en timed) at the grade's period

source $::env(ERCOLANO_ROOT)/flow/fast/period.sdc
source $::env(ERCOLANO_ROOT)/flow/compact/repair.sdc
