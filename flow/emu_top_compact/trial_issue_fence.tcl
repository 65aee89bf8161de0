source flow/emu_top_compact/derivative.tcl

# Band bounds, issue inputs: the issue unit's input and skid registers in a
# box at the band's north edge, so that the sequencer's wires end above the
# band's middle.
set band_bounds 1
set fence_stations 0
set return_layout none
set fence_issue_inputs 1
set issue_fence_height 200.0
