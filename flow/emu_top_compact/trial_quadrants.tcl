source flow/emu_top_compact/derivative.tcl

# Band bounds, return multiplexers in quadrants: each cluster's stations
# in a strip along its edge, its return multiplexer in the quarter of a
# box in the middle of the hub on its own side and half of the band.
set band_bounds 1
set return_layout quadrants
