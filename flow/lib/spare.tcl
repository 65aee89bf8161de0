# SPARE CELL GROUPS
# Each group of the netlist (instances named PREFIX.u_*) is placed in the
# rows nearest to its place in spare_group_places, a list of {PREFIX X Y}
# in um, ahead of placement. The tie cell goes first, nearest to the place,
# so that its wires to the group's inputs stay short, and the other cells
# follow from the widest down. No cell goes over a macro with its halo, a
# fixed cell or a box of spare_keepouts. The cells are fixed and kept out of
# every repair, and so are the group's tie nets. A level may add keep-out
# boxes by query (spare_keepout_boxes).
set spare_keepouts {}
set spare_row_reach 8           ;# rows searched on each side of the place
set spare_tie_padding 1         ;# sites left free on each side of a tie cell

proc place_spare_groups {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $::macro_halo halo_x halo_y

  # Rows and what already stands in them, as spans along each row.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  set rows [lsort -integer -index 1 $rows]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - round($halo_x * $units)}] [expr {[$box yMin] - round($halo_y * $units)}] \
        [expr {[$box xMax] + round($halo_x * $units)}] [expr {[$box yMax] + round($halo_y * $units)}]]
    } elseif {[$inst isFixed]} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set keepouts $::spare_keepouts
  if {[llength [info procs spare_keepout_boxes]] > 0} {
    lappend keepouts {*}[spare_keepout_boxes]
  }
  foreach keepout $keepouts {
    lappend boxes [lmap value $keepout {expr {round($value * $units)}}]
  }
  set bottom [lindex $rows 0 1]
  set height [expr {[lindex $rows 0 2] - $bottom}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $bottom) / $height)}]
    set last [expr {($y1 - $bottom + $height - 1) / $height - 1}]
    for {set level $first} {$level <= $last} {incr level} {
      lappend spans($level) [list $x0 $x1]
    }
  }

  # Cells of each group.
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.u_[a-z0-9_]+$} [$inst getName] -> prefix]} {
      dict lappend members $prefix $inst
    }
  }

  set placed 0
  foreach place $::spare_group_places {
    lassign $place prefix x y
    if {![dict exists $members $prefix]} {
      stage_error "spare group $prefix is not in the netlist"
    }
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set tie {}
    set others {}
    foreach inst [dict get $members $prefix] {
      if {[[$inst getMaster] getName] eq $::tie_cell} {
        lappend tie $inst
      } else {
        lappend others [list $inst [[$inst getMaster] getWidth]]
      }
    }
    set order [concat $tie [lmap entry [lsort -integer -decreasing -index 1 $others] {lindex $entry 0}]]

    foreach inst $order {
      set best {}
      set width [[$inst getMaster] getWidth]
      set padding 0
      if {[[$inst getMaster] getName] eq $::tie_cell} {
        set padding $::spare_tie_padding
      }
      foreach index [nearest_rows $rows $y $::spare_row_reach] {
        lassign [lindex $rows $index] row row_y0 row_y1 row_x0 row_x1
        set level [expr {($row_y0 - $bottom) / $height}]
        if {![info exists spans($level)]} {
          set spans($level) {}
        }
        set site [[$row getSite] getWidth]
        set pad [expr {$padding * $site}]
        set column [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
          set found 0
          foreach candidate [list [expr {$column + $step * $site}] [expr {$column - $step * $site}]] {
            set x0 [expr {$candidate - $pad}]
            set x1 [expr {$candidate + $width + $pad}]
            if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
            if {[overlaps $spans($level) $x0 $x1]} continue
            set cost [expr {abs($candidate + $width / 2 - $x) + abs(($row_y0 + $row_y1) / 2 - $y)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
              set best [list $cost $candidate $row $level]
            }
            set found 1
            break
          }
          if {$found} break
        }
      }
      if {$best eq {}} {
        stage_error "no free place for [$inst getName] near $place"
      }
      lassign $best cost candidate row level
      set box [$row getBBox]
      $inst setOrient [$row getOrient]
      $inst setLocation $candidate [$box yMin]
      $inst setPlacementStatus FIRM
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      set inst_box [$inst getBBox]
      set pad [expr {[[$inst getMaster] getName] eq $::tie_cell ? $::spare_tie_padding * [[$row getSite] getWidth] : 0}]
      lappend spans($level) [list [expr {[$inst_box xMin] - $pad}] [expr {[$inst_box xMax] + $pad}]]
      incr placed
    }

    foreach inst $tie {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts "Spare: $placed cells of [llength $::spare_group_places] groups placed and fixed"
}

proc nearest_rows {rows y reach} {
  set distances {}
  set index 0
  foreach entry $rows {
    lassign $entry row y0 y1
    lappend distances [list [expr {abs(($y0 + $y1) / 2 - $y)}] $index]
    incr index
  }
  return [lmap entry [lrange [lsort -integer -index 0 $distances] 0 [expr {2 * $reach}]] {lindex $entry 1}]
}

proc overlaps {spans x0 x1} {
  foreach span $spans {
    lassign $span span_x0 span_x1
    if {$x0 < $span_x1 && $x1 > $span_x0} {
      return 1
    }
  }
  return 0
}
