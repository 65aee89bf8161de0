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
  place_sram_drivers_back
  repair_design -slew_margin 10 -cap_margin 10
}

# SRAM PIN DRIVERS BACK BESIDE THEIR PINS
# An address or mask pin of an SRAM takes an edge of 0.04 ns, which only the
# last inverter of its driver chain gives, from beside the pin
# (flow/emu_top/sram_drivers.tcl). The strips beside the south-west bank's
# SRAMs also hold the CSR, which its APB pins pull there, and legalisation
# left the last inverter of bank 1's addr0[2] 29 um of wire from its pin,
# against 15 um at most for the other 143 (0.0408 ns at sign-off, run
# R39). The flow times these pins with a run-time view that has no such
# limit, so it does not see this. The ECO stage moves every last inverter
# whose wire to its pin is longer than sram_driver_wire to the free place in
# a row near the pin that lies nearest to it, where no other chain cell,
# macro with its halo or fixed cell stands, and legalises the other cells
# within sram_driver_window of it around it.
set sram_driver_wire 20.0
set sram_driver_window 40.0
proc place_sram_drivers_back {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set longest [expr {round($::sram_driver_wire * $units)}]
  set window [expr {round($::sram_driver_window * $units)}]
  lassign $::macro_halo halo_x halo_y
  set halo_x [expr {round($halo_x * $units)}]
  set halo_y [expr {round($halo_y * $units)}]
  set last [expr {[llength $::sram_driver_chain] - 1}]

  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp {^bank\d_(lo|hi)_(addr0|addr1|wmask0)_\d+_stage\d+$} [$inst getName]]} {
      dict set chain $inst 1
    }
  }

  set moved {}
  dict for {key sram} [emu_srams] {
    foreach iterm [$sram getITerms] {
      if {![regexp {^(addr0|addr1|wmask0)\[\d+\]$} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [$net getWire] eq "NULL"} continue
      set inst [[$net getFirstOutput] getInst]
      if {![dict exists $chain $inst] || ![string match *_stage$last [$inst getName]]} continue
      set wire [[$net getWire] getLength]
      if {$wire <= $longest} continue

      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]

      # What a new place must not overlap.
      set blocking {}
      foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set macro [[$other getMaster] isBlock]
        if {!$macro && ![dict exists $chain $other] && [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set o [$other getBBox]
        set x0 [$o xMin]; set y0 [$o yMin]; set x1 [$o xMax]; set y1 [$o yMax]
        if {$macro} {
          set x0 [expr {$x0 - $halo_x}]; set x1 [expr {$x1 + $halo_x}]
          set y0 [expr {$y0 - $halo_y}]; set y1 [expr {$y1 + $halo_y}]
        }
        if {$x1 < $pin_x - $window || $x0 > $pin_x + $window || $y1 < $pin_y - $window || $y0 > $pin_y + $window} continue
        lappend blocking [list $x0 $y0 $x1 $y1]
      }

      # Every site of the rows near the pin, nearest first.
      set candidates {}
      foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r yMin] < $pin_y - $window || [$r yMin] > $pin_y + $window} continue
        set step [[$row getSite] getWidth]
        set first [expr {max([$r xMin], $pin_x - $window)}]
        set first [expr {[$r xMin] + (($first - [$r xMin] + $step - 1) / $step) * $step}]
        for {set x $first} {$x + $width <= min([$r xMax], $pin_x + $window)} {incr x $step} {
          set cost [expr {abs($x + $width / 2 - $pin_x) + abs([$r yMin] + $height / 2 - $pin_y)}]
          lappend candidates [list $cost $x [$r yMin] [$row getOrient]]
        }
      }
      set found {}
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y
        set clear 1
        foreach o $blocking {
          lassign $o x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $candidate
          break
        }
      }
      if {[llength $found] == 0} {
        stage_error "no place near [$sram getName] [[$iterm getMTerm] getName] for [$inst getName]"
      }
      lassign $found cost x y orient
      set old [$inst getLocation]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend moved $inst
      puts [format "SRAM drivers: %s with %.1f um of wire moved from %.2f %.2f to %.2f %.2f, %.1f um from %s %s" \
        [$inst getName] [expr {$wire / double($units)}] \
        [expr {[lindex $old 0] / double($units)}] [expr {[lindex $old 1] / double($units)}] \
        [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$cost / double($units)}] \
        [$sram getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $moved] == 0} {
    puts "SRAM drivers: every last inverter within $::sram_driver_wire um of wire of its pin"
    return
  }

  # Only the cells of the logic near a moved inverter may move aside.
  set states {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ne "PLACED"} continue
    set near 0
    if {![dict exists $chain $other]} {
      set o [$other getBBox]
      foreach inst $moved {
        set b [$inst getBBox]
        if {[$o xMax] > [$b xMin] - $window && [$o xMin] < [$b xMax] + $window && [$o yMax] > [$b yMin] - $window && [$o yMin] < [$b yMax] + $window} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      dict set states $other PLACED
      $other setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {other status} $states {
    $other setPlacementStatus $status
  }
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  puts "SRAM drivers: [llength $moved] last inverters moved beside their pins"
}
