# CORE FROM CELL AREA
# The core is sized for a placed utilization, from the area of the cells
# after the scan swap. Taps and the repairs of placement add to that area by
# the allowance, so the core is that area times the allowance over the
# utilization. Rows and sites are given whole, so that nothing is lost to
# snapping. Tracks follow at once, because pins need them.
proc core_from_cell_area {utilization allowance aspect margin} {
  set area [cell_area]
  set core [expr {$area * $allowance * 100.0 / $utilization}]
  set width [expr {sqrt($core / $aspect)}]
  set height [expr {$width * $aspect}]

  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::site] ne "NULL"} {
      set site [$lib findSite $::site]
    }
  }
  set row_height [expr {[$site getHeight] / $units}]
  set site_width [expr {[$site getWidth] / $units}]
  set rows [expr {int(round($height / $row_height))}]
  set sites [expr {int(round($width / $site_width))}]

  puts [format "Outline: cells %.0f um2, placed %.0f um2 at %.1f%% need %.0f um2, %d rows of %d sites (%.2f x %.2f um)" \
    $area [expr {$area * $allowance}] $utilization $core $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
  initialize_floorplan -rows $rows -sites $sites -core_space $margin -site $::site
  make_tracks
}

# PINS ALONG ONE EDGE
# Ports are taken in the order of the patterns, each bus from its highest
# bit down, and spread evenly along the edge from its first corner (north
# on a vertical edge, west on a horizontal one).
proc place_pins_on_edge {edge layer patterns {corner_gap 10.0}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]

  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
        lappend group $name
      }
    }
    foreach name [lsort -command compare_bus_bits $group] {
      lappend ordered $name
    }
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $ordered [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    stage_error "ports without a place in the pin order: [lrange $missing 0 9]"
  }

  set count [llength $ordered]
  set x_min [expr {[$die xMin] / $units}]
  set x_max [expr {[$die xMax] / $units}]
  set y_min [expr {[$die yMin] / $units}]
  set y_max [expr {[$die yMax] / $units}]
  if {$edge in {east west}} {
    set start [expr {$y_max - $corner_gap}]
    set step [expr {-($y_max - $y_min - 2.0 * $corner_gap) / max(1, $count - 1)}]
  } else {
    set start [expr {$x_min + $corner_gap}]
    set step [expr {($x_max - $x_min - 2.0 * $corner_gap) / max(1, $count - 1)}]
  }

  set index 0
  foreach name $ordered {
    set position [expr {$start + $index * $step}]
    switch $edge {
      east  { set location [list $x_max $position] }
      west  { set location [list $x_min $position] }
      north { set location [list $position $y_max] }
      south { set location [list $position $y_min] }
    }
    place_pin -pin_name $name -layer [lindex $layer [expr {$index % [llength $layer]}]] -location $location -force_to_die_boundary
    incr index
  }
  puts "Pins: $count on the $edge edge, [format %.2f [expr {abs($step)}]] um apart"
}

proc compare_bus_bits {first second} {
  set first_base $first
  set second_base $second
  set first_bit -1
  set second_bit -1
  regexp {^(.*)\[(\d+)\]$} $first -> first_base first_bit
  regexp {^(.*)\[(\d+)\]$} $second -> second_base second_bit
  if {$first_base ne $second_base} {
    return [string compare $first_base $second_base]
  }
  return [expr {$second_bit - $first_bit}]
}
