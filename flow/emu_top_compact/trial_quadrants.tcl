source flow/emu_top_compact/derivative.tcl
set cluster_orientations {0 R0 1 MX 2 MY 3 R180}  ;# the stock turns, as in runs R34 and R36

# Band bounds, return multiplexers in quadrants: each cluster's stations
# in a strip along its edge, its return multiplexer in the quarter of a
# box in the middle of the hub on its own side and half of the band.
set band_bounds 1
set return_layout quadrants
