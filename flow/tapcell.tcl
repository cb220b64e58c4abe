# TAPS AND ROW CUTS
# Rows are cut 2 um around every SRAM, which is the keep-out around the macros. Short rows beside
# the macros get a tap at each end from the end caps, so no cell is farther than the kit's 30 um
# from a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
