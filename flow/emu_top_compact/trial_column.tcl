source flow/emu_top_compact/derivative.tcl
set cluster_orientations {0 R0 1 MX 2 MY 3 R180}  ;# the stock turns, as in runs R34 and R36

# Band bounds, return multiplexers in one column: each cluster's stations
# in a strip along its edge, the four return multiplexers stacked in the
# middle of the hub, those of the north clusters above the band's middle.
set band_bounds 1
set return_layout column
set mux_fence_height 70.0
