source flow/emu_top_compact/derivative.tcl

# Band bounds, one crossbar core: the four return multiplexers and the
# four banks' multiplexers in one box of 300 by 300 um on the middle of
# the band and the hub, the stations free.
set band_bounds 1
set return_layout core
set mux_fence_width 300.0
set mux_fence_height 300.0
set fence_stations 0
