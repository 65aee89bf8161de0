source flow/emu_top_compact/derivative.tcl

# Band bounds, bank multiplexers by their rows as in trial bank_fences, and
# each return multiplexer in its quadrant of the hub as in trial quadrants.
set band_bounds 1
set fence_stations 0
set return_layout quadrants
set fence_banks 1
