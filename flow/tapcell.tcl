# ============================================================
# tapcell.tcl : well taps and end caps
# ============================================================

# Taps every 25 um keep every cell within the 30 um well-tap distance of the kit, also
# in the 15 um rows of the SRAM channels.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
