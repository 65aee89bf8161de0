# THE DERIVATIVE
# emu_top_compact is built at the outline of trial c (doc/compact.rst,
# Outline of the derivative). Its placement is free of band bounds, which
# widened the band's cut in every trial (runs R34 and R36). The bounds'
# settings below serve those trials.
source flow/emu_top_compact/trial_c.tcl
set band_bounds 0

# TURNS OF THE CLUSTERS
# Each cluster has its request pins (gw_*, gr_req_*) at the south end of its
# pin edge when unturned, its read data pins in the middle and its dispatch
# pins (op_*) at the north end. The stock turns (R0, MX, MY, R180) mirror
# the south clusters, so all four clusters' request pins stood beside the
# line between the cluster rows, and the placer spread the stations of the
# north clusters across it: their requests crossed the line, and their
# write data crossed back to the north banks (bank ports 491 tracks of the
# routed band cut of 952, run R36). The south clusters stand unmirrored
# here (R0 and MY), with their request pins beside the south bank row and
# their dispatch pins beside the line. The north clusters keep their turns,
# whose dispatch pins face the issue unit; turned as well (trial
# all_turned), the dispatch buses of all four clusters ran through the north
# half of the band, which took 1,092 tracks at global route (run R39).
set cluster_orientations {0 R0 1 R0 2 MY 3 MY}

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
set fence_banks 0
set bank_fence_width 200.0
set bank_fence_height 100.0
set fence_issue_inputs 0
set issue_fence_width 440.0
set issue_fence_height 80.0
set issue_fence_above 0.0

# SIGNAL WIRES OFF THE MACROS
# The bus plan lets no bus cross a cluster or an SRAM (doc/compact_bus_plan.rst,
# Feedthroughs). The route stage closes met5, the one layer that the macros
# leave free, to signal and clock wires over each macro's outline, and every
# routing layer over its core, inside the depth of its deepest signal pin.
# The power grid's straps, laid before, stay. The cores are closed because
# the cluster's abstract leaves met3 free in the strip between its cells and
# its edge, where the router ran two wires the width of a cluster along the
# line between the cluster rows (run R36).
set close_met5_over_macros 1
set close_macro_cores 1
proc close_layers_over_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$::close_met5_over_macros} {
      odb::dbObstruction_create $block [$tech findLayer met5] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {$::close_macro_cores} {
      set depth 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set pin [$iterm getBBox]
          set depth [expr {max($depth, [$pin dx], [$pin dy])}]
        }
      }
      foreach layer {met1 met2 met3 met4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $depth}] \
          [expr {[$box yMin] + $depth}] [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]
      }
    }
    incr count
  }
  puts "Route: met5 closed over $count macros ($::close_met5_over_macros), their cores closed ($::close_macro_cores)"
}

# SLEW ON THE EXTRACTED WIRES
# With met5 closed over the macros, the address nets of the south-west bank
# run round the south row on met2 to met4, whose resistance the global
# routes underrate. The ECO stage repairs slew on the extracted wires, with
# a margin for the sign-off extraction, which reads these edges about 6%
# slower than the flow.
proc repair_routed_design {} {
  repair_design -slew_margin 10 -cap_margin 10
}
