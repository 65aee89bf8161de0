source flow/emu_top_compact/derivative.tcl
set cluster_orientations {0 R0 1 MX 2 MY 3 R180}  ;# the stock turns, as in runs R34 and R36

# Band bounds, bank multiplexers by their rows: each bank's address, write
# data and select logic in a box at the band's edge that faces its row, on
# its own side of the hub.
set band_bounds 1
set fence_stations 0
set return_layout none
set fence_banks 1
