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

# SIGNAL WIRES OFF THE MACROS
# The bus plan lets no bus cross a cluster or an SRAM (doc/compact_bus_plan.rst,
# Feedthroughs). With close_met5_over_macros set, the route stage closes
# met5, the one layer that the macros leave free, to signal and clock wires
# over each macro's outline; the power grid's straps, laid before, stay.
# Run R35 tried it: 20 of the 21 buses that crossed a macro kept off, but
# two address nets of bank 1 broke the sign-off slew limit, so release 2.0
# is built with it off.
set close_met5_over_macros 0
proc close_layers_over_macros {} {
  if {!$::close_met5_over_macros} return
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer met5]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
  puts "Route: met5 closed to signal wires over $count macros"
}
