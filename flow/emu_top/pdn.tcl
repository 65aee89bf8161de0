# CORE GRID
# The met4 straps stand in pairs every 27.2 um, so that a channel between
# macros holds straps of both supplies over every piece of row that the
# macros leave in it.
set grid_straps {{met4 1.6 27.2 13.6}}
set supply_pin_layers {met5}

# MET5 STRAPS
# They cross the whole die, over the clusters and the SRAMs alike. The
# pitch is a multiple of the 6.9 um step of the SRAM rows, so one offset
# lands a strap of each supply on a supply bar of every SRAM. The two nets
# need offsets of their own, so their straps are added to the core grid
# here rather than in grid_straps.
set met5_strap_width 1.6
set met5_strap_pitch 41.4

proc macro_power_grid {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set pitch [expr {int(round($::met5_strap_pitch * $units))}]
  set width [expr {int(round($::met5_strap_width * $units))}]
  set core_bottom [[$block getCoreArea] yMin]

  # SRAM SUPPLY BARS
  # Turned a quarter, the SRAM's met4 bars run east to west along its short
  # edges. Each bar offers the met5 straps one offset in the pitch, and an
  # offset that every SRAM offers for a net is taken for that net.
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_cell} {
      lappend srams $inst
    }
  }
  foreach net [list $::power_net $::ground_net] {
    set shared($net) {}
  }
  foreach inst $srams {
    foreach net [list $::power_net $::ground_net] {
      set offered($net) {}
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [[$iterm getNet] getName]
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "met4"} {
          continue
        }
        if {[$rect dx] <= [$rect dy]} {
          stage_error "[$inst getName] has a met4 supply bar that runs north to south"
        }
        if {[$rect dy] < $width} {
          stage_error "[$inst getName] has a met4 supply bar narrower than a met5 strap"
        }
        set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
        lappend offered($net) [expr {($center - $core_bottom) % $pitch}]
      }
    }
    foreach net [list $::power_net $::ground_net] {
      if {$inst eq [lindex $srams 0]} {
        set shared($net) [lsort -integer -unique $offered($net)]
      } else {
        set shared($net) [lmap offset $shared($net) {
          if {$offset ni $offered($net)} continue
          set offset
        }]
      }
    }
  }

  # Of the offsets that fit, the pair farthest apart around the pitch is
  # taken, and a strap that would stick out below the core moves up a pitch.
  set best -1
  foreach ground $shared($::ground_net) {
    foreach power $shared($::power_net) {
      set apart [expr {abs($ground - $power)}]
      set apart [expr {min($apart, $pitch - $apart)}]
      if {$apart > $best} {
        set best $apart
        set ground_offset $ground
        set power_offset $power
      }
    }
  }
  if {$best < 0} {
    stage_error "no met5 offset meets a supply bar of every SRAM, so the bank rows are not a whole strap pitch apart"
  }
  if {$best - $width < [[[ord::get_db_tech] findLayer met5] getSpacing]} {
    stage_error "the met5 straps over the SRAM supply bars would stand [expr {($best - $width) / $units}] um apart"
  }
  if {$ground_offset < $width / 2} {
    incr ground_offset $pitch
  }
  if {$power_offset < $width / 2} {
    incr power_offset $pitch
  }
  puts [format "Power grid: met5 straps every %.1f um, %s at %.3f um and %s at %.3f um above the core" \
    $::met5_strap_pitch $::ground_net [expr {$ground_offset / $units}] $::power_net [expr {$power_offset / $units}]]

  add_pdn_stripe -grid core -layer met5 -width $::met5_strap_width -pitch $::met5_strap_pitch \
    -offset [expr {$ground_offset / $units}] -nets $::ground_net
  add_pdn_stripe -grid core -layer met5 -width $::met5_strap_width -pitch $::met5_strap_pitch \
    -offset [expr {$power_offset / $units}] -nets $::power_net
  add_pdn_connect -grid core -layers {met4 met5}

  # MACRO GRIDS
  # The met5 straps join the SRAM bars and the clusters' met4 supply pins
  # where they cross them.
  define_pdn_grid -macro -name sram -cells $::sram_cell -grid_over_boundary
  add_pdn_connect -grid sram -layers {met4 met5}

  define_pdn_grid -macro -name cluster -cells $::cluster_cell -grid_over_boundary
  add_pdn_connect -grid cluster -layers {met4 met5}
}
