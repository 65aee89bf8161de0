source flow/emu_top_compact/derivative.tcl
set cluster_orientations {0 R0 1 MX 2 MY 3 R180}  ;# the stock turns, as in runs R34 and R36

# Band bounds, issue inputs: the issue unit's input and skid registers in a
# box at the band's north edge, so that the sequencer's wires end above the
# band's middle.
set band_bounds 1
set fence_stations 0
set return_layout none
set fence_issue_inputs 1
set issue_fence_height 200.0
