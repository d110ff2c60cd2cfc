# ROWS
# Rows stop 4 um short of each SRAM, which keeps the cells' n-well clear of the
# macro's wells and buried layer (NW.b1, NBL.d, NBL.c). Keep-outs at the pin
# edges and between backs are placement blockages from flow/macro_place.tcl.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
