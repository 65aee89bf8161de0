# COMPACT OUTLINE
# Read after the 1.x top's settings, which the derivative keeps apart from
# its floorplan. The wire counts of the two hub cuts and the channel widths
# are derived in the plan (doc/compact.rst, Cuts and Outline).
set floorplan_script flow/emu_top_compact/floorplan.tcl
set crossing_wires(clusters) 914
set crossing_wires(banks) 706
set through_share 0.75
set edge_channel 60.0          ;# west and east die edges, outer SRAMs' write pins
set column_gap 60.0            ;# outer SRAM's dout1 and inner SRAM's write pins
set die_edge_channel 40.0      ;# north and south die edges, port 1 controls
set cluster_channel(north) 60.0  ;# port 0 controls, and the scan pins' wires
set cluster_channel(south) 60.0  ;# port 0 controls, and the APB pins' wires
set west_pins_clear_of_clusters 0

