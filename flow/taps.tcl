# Tap and end cells

# Taps stand 25 um apart, inside the kit's 30 um reach. Rows stop 2 um short
# of each register file, and a row piece too short for a tap is dropped.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
