# ROWS
# Rows stop 4 um short of each SRAM. At 1.0 um the cells' n-well broke NW.b1,
# NBL.d and NBL.c against the macro's wells and buried layer (522 violations in
# the first full pass). Keep-outs at the pin edges and between backs are
# placement blockages from flow/macro_place.tcl.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
