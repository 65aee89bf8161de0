source flow/emu_top_compact/derivative.tcl
set cluster_orientations {0 R0 1 MX 2 MY 3 R180}  ;# the stock turns, as in runs R34 and R36

# Band bounds, bank multiplexers by their rows as in trial bank_fences, and
# each return multiplexer in its quadrant of the hub as in trial quadrants.
set band_bounds 1
set fence_stations 0
set return_layout quadrants
set fence_banks 1
