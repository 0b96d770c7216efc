# Rows and taps
# Rows shorter than 14 um between macros are dropped rather than tapped, so
# that every remaining row holds cells within reach of its taps.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14

tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
