# TAPS
# Every row piece has a tap at each end and every 25 um. The pieces left in the pair channel between the bank
# halos are under 4.32 um and are dropped, so the channel between the pairs stays free for the clock trunk
# while the spine rows run through it.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 4.32
