source flow/lib/common.tcl
source flow/lib/macro_floorplan.tcl

read_stage place
read_constraints

# GLOBAL ROUTE
# The trial is judged here, so congestion is reported and not stopped at.
foreach {layer adjustment} $route_adjustments {
  if {[lsearch -exact [layers_in_range] $layer] >= 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
write_guides $stage_dir/$level.guide

estimate_parasitics -global_routing
report_stage global_route 1

# HUB CUTS
# Each horizontal line across the hub, one every gcell, counts the guides
# on the vertical layers that run on across the gcells above and below it,
# so that a guide of pin access alone does not count. The hub is taken between the
# clusters in the cluster band and between the inner SRAMs elsewhere.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set srams [emu_srams]
set clusters [emu_clusters]
set band_bottom [expr {[[[dict get $clusters 1] getBBox] yMin] / $units}]
set band_top [expr {[[[dict get $clusters 0] getBBox] yMax] / $units}]

# Clusters that do not abut form no band (the 1.x top, with the clusters in
# the corners), and only the bank rows are cut.
if {abs([[[dict get $clusters 0] getBBox] yMin] - [[[dict get $clusters 1] getBBox] yMax]) > $units} {
  set band_top $band_bottom
}
set cluster_hub [list [expr {[[[dict get $clusters 0] getBBox] xMax] / $units}] [expr {[[[dict get $clusters 2] getBBox] xMin] / $units}]]
set bank_hub [list [expr {[[[dict get $srams 0,lo] getBBox] xMax] / $units}] [expr {[[[dict get $srams 2,lo] getBBox] xMin] / $units}]]
set north_row [list [expr {[[[dict get $srams 0,lo] getBBox] yMin] / $units}] [expr {[[[dict get $srams 0,lo] getBBox] yMax] / $units}]]
set south_row [list [expr {[[[dict get $srams 1,lo] getBBox] yMin] / $units}] [expr {[[[dict get $srams 1,lo] getBBox] yMax] / $units}]]

set vertical {}
set file [open $stage_dir/$level.guide]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5 && [lindex $line 4] in {met2 met4}} {
    lassign $line x0 y0 x1 y1 layer
    lappend vertical [list [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}] $layer]
  }
}
close $file
if {[llength $vertical] == 0} {
  stage_error "no guide on met2 or met4 in $stage_dir/$level.guide"
}

set gcell 6.9
set profile [open $stage_dir/hub_cuts.txt w]
foreach region {cluster_band north_bank_row south_bank_row} {
  set worst($region) {0 0 0 0}
}
for {set y [expr {[$core yMin] / $units + $gcell / 2.0}]} {$y < [$core yMax] / $units} {set y [expr {$y + $gcell}]} {
  if {$y > $band_bottom && $y < $band_top} {
    set region cluster_band
    lassign $cluster_hub left right
  } elseif {$y > [lindex $north_row 0] && $y < [lindex $north_row 1]} {
    set region north_bank_row
    lassign $bank_hub left right
  } elseif {$y > [lindex $south_row 0] && $y < [lindex $south_row 1]} {
    set region south_bank_row
    lassign $bank_hub left right
  } else {
    continue
  }
  set count(met2) 0
  set count(met4) 0
  foreach guide $vertical {
    lassign $guide x0 y0 x1 y1 layer
    if {$y0 < $y - $gcell && $y1 > $y + $gcell && $x0 >= $left - 1e-3 && $x1 <= $right + 1e-3} {
      incr count($layer)
    }
  }
  set used [expr {$count(met2) + $count(met4)}]
  puts $profile [format "%s %.1f %d %d %d" $region $y $count(met2) $count(met4) $used]
  if {$used > [lindex $worst($region) 0]} {
    set worst($region) [list $used $y [expr {$right - $left}] "$count(met2) $count(met4)"]
  }
}
close $profile

# LEGS
# The distance from each cluster pin to the registers at the far end of
# its leg, through the logic between: back from gr_data to the read data
# registers and from op_slot to the dispatch registers, forward from the
# requests to the stations. For the SRAMs, from the stations to the port
# pins and from dout1 to the read data registers.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc leg_registers {start direction} {
  set found {}
  set seen [dict create]
  set front [list [$start getNet]]
  if {[string match *dbBTerm $start]} {
    set start ""
  }
  set depth 0
  while {[llength $front] > 0 && $depth < 12} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        if {[$master isBlock] || [$master isSequential]} {
          if {$iterm ne $start} {
            lappend found $iterm
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
    incr depth
  }
  return $found
}

proc longest_leg {pins direction} {
  set longest 0.0
  set pair {}
  foreach pin $pins {
    lassign [pin_centre $pin] px py
    foreach end [leg_registers $pin $direction] {
      lassign [pin_centre $end] ex ey
      set length [expr {(abs($ex - $px) + abs($ey - $py)) / $::units}]
      if {$length > $longest} {
        set longest $length
        set pair [list $pin $end]
      }
    }
  }
  return [list $longest $pair]
}

proc port_legs {pattern} {
  set longest 0.0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach end [leg_registers $bterm $direction] {
      lassign [pin_centre $end] ex ey
      set longest [expr {max($longest, (abs($ex - $px) + abs($ey - $py)) / $::units)}]
    }
  }
  return $longest
}

proc iterms_of {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

set legs [open $stage_dir/legs.txt w]
set longest_legs [dict create]
dict for {index cluster} $clusters {
  foreach {bus pattern direction} {read_data gr_data* back dispatch op_slot* back read_request gr_req* forward write_request gw_* forward} {
    lassign [longest_leg [iterms_of $cluster $pattern] $direction] length pair
    if {[llength $pair] == 0} {
      stage_error "no register found at the far end of u_cluster$index $pattern"
    }
    set end [lindex $pair 1]
    puts $legs [format "%s%d %.0f %s/%s" $bus $index $length [[$end getInst] getName] [[$end getMTerm] getName]]
    if {![dict exists $longest_legs $bus] || $length > [dict get $longest_legs $bus]} {
      dict set longest_legs $bus $length
    }
  }
}
dict for {key sram} $srams {
  foreach {bus pattern direction} {bank_write din0* back bank_read addr1* back bank_dout dout1* forward} {
    lassign [longest_leg [iterms_of $sram $pattern] $direction] length pair
    if {[llength $pair] == 0} {
      stage_error "no register found at the far end of [$sram getName] $pattern"
    }
    puts $legs [format "%s_%s %.0f" $bus $key $length]
    if {![dict exists $longest_legs $bus] || $length > [dict get $longest_legs $bus]} {
      dict set longest_legs $bus $length
    }
  }
}
foreach {bus pattern} {sequencer seq_* dma dma_* apb apb_*} {
  set length [port_legs $pattern]
  if {$length == 0.0} {
    stage_error "no register found behind the $pattern ports"
  }
  puts $legs [format "%s %.0f" $bus $length]
  dict set longest_legs $bus $length
}
close $legs

# CONGESTION
# Each entry of the report is a gcell edge with the tracks that it uses
# over its capacity.
set file [open $stage_dir/congestion.rpt]
set report [read $file]
close $file
set overflow_edges 0
set overflow_tracks 0
foreach {match lacking} [regexp -all -inline {congestion:(\d+)} $report] {
  incr overflow_edges
  incr overflow_tracks $lacking
}

# SUMMARY
set vertical_tracks_per_um [hub_tracks_per_um]
set summary [open $stage_dir/global_route.summary a]
puts $summary "overflow_edges $overflow_edges"
puts $summary "overflow_tracks $overflow_tracks"
foreach region {cluster_band north_bank_row south_bank_row} {
  lassign $worst($region) used y width layers
  if {$used == 0} {
    puts $summary "cut_$region none"
    continue
  }
  puts $summary [format "cut_%s %d at y %.1f, hub %.1f um, met2 and met4 %s, adjusted tracks %.0f, through share %.0f" \
    $region $used $y $width $layers [expr {$width * $vertical_tracks_per_um}] [expr {$width * $vertical_tracks_per_um * $through_share}]]
}
dict for {bus length} $longest_legs {
  puts $summary [format "leg_%s_um %.0f" $bus $length]
}
close $summary
puts "Summary in $stage_dir/global_route.summary"
