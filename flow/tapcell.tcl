# Well taps; rows stop 2 um short of each macro and get taps at both ends
tapcell \
  -distance 14 \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -tapcell_master $::env(TAP_CELL_NAME)
