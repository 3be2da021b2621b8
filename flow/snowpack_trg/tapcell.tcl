# Top tap cells

# Cut the rows around each macro by its halo
# Rows in the halo would hold taps under the macros' keep-out, and rows under
# 14 um beside a macro would get none.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
