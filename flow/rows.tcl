# ROWS
# Rows stop at the macros. The pin-edge keep-outs and the gaps between backs are
# placement blockages from flow/macro_place.tcl. The row halo keeps the cells'
# N-well clear of each SRAM's wells and buried layer: the kit's rules want 1.8 um
# (NW.b1), 2.2 um (NBL.d) and 3.2 um (NBL.c) there, and a halo of 1.0 um left 522
# violations at the SRAM edges in the first full pass (runs/2026-12-23-first-full-pass.rst).
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
