# Well taps and end caps

# Rows stop 4 um short of every macro. The halo keeps the macro edges clear for pin access and still
# leaves rows for the chain repeaters between u_density and u_shot0.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 4 \
  -halo_width_y 4
