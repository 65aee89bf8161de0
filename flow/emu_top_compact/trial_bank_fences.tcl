source flow/emu_top_compact/derivative.tcl

# Band bounds, bank multiplexers by their rows: each bank's address, write
# data and select logic in a box at the band's edge that faces its row, on
# its own side of the hub.
set band_bounds 1
set fence_stations 0
set return_layout none
set fence_banks 1
