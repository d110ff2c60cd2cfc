# ROWS
# Rows stop at the macros. The pin-edge keep-outs and the gaps between backs are
# placement blockages from flow/macro_place.tcl, so the row halo stays small.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
