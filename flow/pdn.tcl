# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's pins, finer M5 over the SRAMs

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M6 at half the M5 pitch carries the register files' current sideways to the M7 pins. At 5.4 um it
# cost them about 1% of drop.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Where an M6 strap only partly covers the end of an M5 strap, pdngen fills the overlap with rows of
# V5 cuts 34 nm apart. The cut pitch keeps those rows 48 nm apart, like the V6 arrays below, and leaves
# the usual pair of bar cuts as it is.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.058 0.08}
# pdngen's own V6 arrays stand 34 nm apart and the DRC deck wants 45 nm between cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grids: M5 straps at the register files' rail pitch cross every M4 rail and meet the core's M6.
# The core's M5 stays out of each macro and its halo. The offsets centre the straps on the 8.36 um and
# 16.72 um wide macros, so about 1 um stays free at each edge for pin access. M6 stays in the core grid:
# with M6 of their own, pdngen cut the core's M6 over the register files, and the neighbour's halo
# blocked the M6 to M7 vias.
define_pdn_grid -name narrow_srams -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid narrow_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.536 -offset 1.012 \
  -number_of_straps 5
add_pdn_connect -grid narrow_srams -layers {M4 M5}
add_pdn_connect -grid narrow_srams -layers {M5 M6} -cut_pitch {0.058 0.08}

# The dose and shot banks stand 0.672 um apart, and a 2 um halo in y cut the straps over their edge rails.
define_pdn_grid -name wide_srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {2.0 0.3 2.0 0.3}
add_pdn_stripe -grid wide_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.536 -offset 1.45 \
  -number_of_straps 10
add_pdn_connect -grid wide_srams -layers {M4 M5}
add_pdn_connect -grid wide_srams -layers {M5 M6} -cut_pitch {0.058 0.08}
