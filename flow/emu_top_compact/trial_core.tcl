source flow/emu_top_compact/derivative.tcl
set cluster_orientations {0 R0 1 MX 2 MY 3 R180}  ;# the stock turns, as in runs R34 and R36

# Band bounds, one crossbar core: the four return multiplexers and the
# four banks' multiplexers in one box of 300 by 300 um on the middle of
# the band and the hub, the stations free.
set band_bounds 1
set return_layout core
set mux_fence_width 300.0
set mux_fence_height 300.0
set fence_stations 0
