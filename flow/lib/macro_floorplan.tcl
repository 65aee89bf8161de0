# SNAPPING
proc snap_down {value grid {offset 0.0}} {
  return [expr {floor(($value - $offset) / $grid + 1e-6) * $grid + $offset}]
}

proc snap_up {value grid {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $grid - 1e-6) * $grid + $offset}]
}

# ROWS
# The width of a site and the height of a row of the level's site, in um.
proc row_site_size {} {
  foreach library [[ord::get_db] getLibs] {
    set row_site [$library findSite $::site]
    if {$row_site ne "NULL"} {
      return [list [microns [$row_site getWidth]] [microns [$row_site getHeight]]]
    }
  }
  stage_error "no site $::site in the libraries"
}

# CLUSTER TURNS
# A hardened block with its pins on one vertical edge faces a hub that runs
# north to south. Blocks 0 and 1 stand west of it and 2 and 3 east, and 1
# and 3 are mirrored about the x axis, so that the pin order along the hub
# is the same in all four, seen from the middle of the die.
proc hub_orientations {probe} {
  $probe setOrient R0
  switch [pin_side $probe *] {
    east {
      return {0 R0 1 MX 2 MY 3 R180}
    }
    west {
      return {0 MY 1 R180 2 R0 3 MX}
    }
  }
  stage_error "the pins of [[$probe getMaster] getName] must lie on a vertical edge of its abstract"
}

# VERTICAL TRACKS
# The tracks of met2 and met4 per um of hub width that the global router's
# adjustments and the straps of grid_straps leave.
proc hub_tracks_per_um {} {
  set tracks 0.0
  foreach layer {met2 met4} {
    set routing_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [microns [$routing_layer getPitch]]
    set adjustment [expr {[dict exists $::route_adjustments $layer] ? [dict get $::route_adjustments $layer] : 0.0}]
    set tracks [expr {$tracks + (1.0 - $adjustment) / $pitch}]
    foreach strap $::grid_straps {
      lassign $strap strap_layer width strap_pitch
      if {$strap_layer eq $layer} {
        set blocked [expr {($width + 2.0 * [microns [$routing_layer getSpacing]] + [microns [$routing_layer getWidth]]) / $pitch}]
        set tracks [expr {$tracks - 2.0 * $blocked / $strap_pitch}]
      }
    }
  }
  return $tracks
}

# SRAM KEEP-OUTS
# The macro's box with its halo, and a strip beyond the halo on every edge
# that carries signal pins, for the cells placed beside them.
proc sram_keepout {inst halo_x halo_y strip_width} {
  set margin(west) $halo_x
  set margin(east) $halo_x
  set margin(south) $halo_y
  set margin(north) $halo_y
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set side [iterm_side $inst $iterm]
      if {$side ni $sides} {
        lappend sides $side
        set margin($side) [expr {$margin($side) + $strip_width}]
      }
    }
  }
  set box [$inst getBBox]
  return [list \
    [expr {[microns [$box xMin]] - $margin(west)}] [expr {[microns [$box yMin]] - $margin(south)}] \
    [expr {[microns [$box xMax]] + $margin(east)}] [expr {[microns [$box yMax]] + $margin(north)}]]
}

# CHANNEL BLOCKAGES
# The region is cut along every keep-out edge, and each piece of at least a
# site and a row that no keep-out covers gets a soft blockage. Returns the
# number of blockages.
proc block_channels {keepouts left bottom right top site_width row_height} {
  set count 0
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    lappend xs [expr {min(max($x0, $left), $right)}] [expr {min(max($x1, $left), $right)}]
    lappend ys [expr {min(max($y0, $bottom), $top)}] [expr {min(max($y1, $bottom), $top)}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      if {$x1 - $x0 < $site_width || $y1 - $y0 < $row_height} {
        continue
      }
      set covered 0
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 >= $kx0 - 1e-6 && $x1 <= $kx1 + 1e-6 && $y0 >= $ky0 - 1e-6 && $y1 <= $ky1 + 1e-6} {
          set covered 1
        }
      }
      if {!$covered} {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
        incr count
      }
    }
  }
  return $count
}

# PIN GROUPS
proc bus_bits {bus first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}
