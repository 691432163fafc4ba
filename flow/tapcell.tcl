# ============================================================================
# tapcell.tcl                 well taps and row keep-outs at macros
# ============================================================================

# Taps every 25 um in a checkerboard leave every cell within 12.5 um of a tap
# on both wells. Rows stop 2 um short of every macro edge.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
