# THE DERIVATIVE
# emu_top_compact is built at the outline of trial c (doc/compact.rst,
# Outline of the derivative), with each cluster's stations and return
# multiplexer held to its own half of the band (review row C-1).
source flow/emu_top_compact/trial_c.tcl
set band_bounds 0

# The turns of the SRAMs that the floorplan check expects, by side and row:
# dout1 toward the hub, and the port 1 controls on the die edge beside the
# row.
set sram_turns {west,north MXR90 east,north R90 west,south R270 east,south MYR90}
set station_fence_width 50.0
set mux_fence_width 320.0
set mux_fence_height 150.0
set mux_fence_gap 5.0
set fence_stations 1
set return_layout quadrants
set fence_issue_inputs 0
set issue_fence_width 440.0
set issue_fence_height 80.0
set issue_fence_above 0.0
