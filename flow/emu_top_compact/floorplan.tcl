# MACROS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set srams [emu_srams]
set clusters [emu_clusters]
if {[dict size $srams] != 8 || [dict size $clusters] != 4} {
  stage_error "expected 8 SRAMs and 4 clusters, found [dict size $srams] and [dict size $clusters]"
}

# ORIENTATIONS
# Every SRAM stands turned a quarter with its dout1 edge toward the hub.
# Of the two turns that do so on each side, the north row takes the one
# that puts the port 1 controls (csb1, addr1[6:2]) on the north edge and the
# south row the one that puts them on the south edge. These six pins then
# face the die edge, and the port 0 controls face the cluster channel.
set sram_probe [dict get $srams 0,lo]
foreach orient {R90 MXR90 R270 MYR90} {
  $sram_probe setOrient $orient
  set read_side [pin_side $sram_probe dout1*]
  set control_side [pin_side $sram_probe csb1]
  foreach {side hub_side} {west east east west} {
    foreach {row die_side} {north north south south} {
      if {$read_side eq $hub_side && $control_side eq $die_side} {
        set sram_orient($side,$row) $orient
      }
    }
  }
}
$sram_probe setOrient R0
foreach key {west,north west,south east,north east,south} {
  if {![info exists sram_orient($key)]} {
    stage_error "no quarter turn of the SRAM faces the hub with its port 1 controls on the die edge ($key)"
  }
}

set cluster_probe [dict get $clusters 0]
array set cluster_orient [hub_orientations $cluster_probe]
# A level's settings may turn the clusters otherwise (cluster_orientations,
# by index); each turn must still face the cluster's pins to the hub, which
# is checked below.
if {[info exists cluster_orientations]} {
  array set cluster_orient $cluster_orientations
}
puts "Floorplan: SRAMs [array get sram_orient], clusters [array get cluster_orient]"

# SIZES
lassign [row_site_size] site_width row_height
set column_width [microns [[$sram_probe getMaster] getHeight]]
set bank_height [microns [[$sram_probe getMaster] getWidth]]
set cluster_width [microns [[$cluster_probe getMaster] getWidth]]
set cluster_height [microns [[$cluster_probe getMaster] getHeight]]

set vertical_tracks [hub_tracks_per_um]

# HUB WIDTHS
# The hub is cut twice: between the two cluster rows, where the clusters
# stand on both sides, and through the north bank row, between the SRAM
# blocks. The wire counts are those of the plan (doc/compact.rst, Cuts).
set cluster_cut_width [expr {$crossing_wires(clusters) / $through_share / $vertical_tracks}]
set bank_cut_width [expr {$crossing_wires(banks) / $through_share / $vertical_tracks}]
puts [format "Floorplan: %.2f usable vertical tracks per um, hub %.1f um at the clusters (%d wires) and %.1f um at the banks (%d wires)" \
  $vertical_tracks $cluster_cut_width $crossing_wires(clusters) $bank_cut_width $crossing_wires(banks)]

# DIE AND CORE
# The core is as wide as the wider of its two bands: two clusters and the
# hub between them, or two SRAM blocks with their channels and the hub.
# Each bank row is as tall as an SRAM with its die-edge channel and its
# cluster channel, and the SRAM bottoms sit 0.8 um above a multiple of
# 6.9 um. The south row stands a whole number of met5 strap pitches below
# the north row, because the straps are laid onto the SRAMs' supply bars.
set sram_step 6.9
set sram_offset 0.8
set core_left [snap_up $core_margin $site_width]
set core_bottom [snap_up $core_margin $row_height]
set block_width [expr {$edge_channel + 2.0 * $column_width + $column_gap}]
set core_width [snap_up [expr {max(2.0 * $cluster_width + $cluster_cut_width, 2.0 * $block_width + $bank_cut_width)}] $site_width]
set core_right [expr {$core_left + $core_width}]

set south_row_bottom [snap_up [expr {$core_bottom + $die_edge_channel}] $sram_step $sram_offset]
set band_bottom [expr {$south_row_bottom + $bank_height + $cluster_channel(south)}]
set band_top [expr {$band_bottom + 2.0 * $cluster_height}]
set north_row_bottom [snap_up [expr {$band_top + $cluster_channel(north)}] $met5_strap_pitch $south_row_bottom]
set core_top [snap_up [expr {$north_row_bottom + $bank_height + $die_edge_channel}] $row_height $core_bottom]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks

set hub_left [expr {$core_left + $block_width}]
set hub_right [expr {$core_right - $block_width}]
puts [format "Floorplan: die %.2f x %.2f um (%.3f mm2), aspect %.3f, bank hub x %.2f to %.2f, cluster hub x %.2f to %.2f, cluster band y %.2f to %.2f" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {max($die_width, $die_height) / min($die_width, $die_height)}] \
  $hub_left $hub_right [expr {$core_left + $cluster_width}] [expr {$core_right - $cluster_width}] $band_bottom $band_top]

# MACRO PLACEMENT
# Bank b sits on side b / 2 (0 west) in the north row for even b and the
# south row for odd b. The low word is in the inner macro, beside the hub.
# Clusters 0 and 2 stand above clusters 1 and 3 in the band between the
# rows, flush with the core's sides and with their pin edges on the hub.
dict for {key inst} $srams {
  lassign [split $key ,] bank half
  set side [expr {$bank < 2 ? "west" : "east"}]
  set row [expr {$bank % 2 == 0 ? "north" : "south"}]
  set y [expr {$row eq "north" ? $north_row_bottom : $south_row_bottom}]
  if {$side eq "west"} {
    set x [snap_down [expr {$hub_left - $column_width}] $site_width]
    if {$half eq "hi"} {
      set x [snap_down [expr {$x - $column_gap - $column_width}] $site_width]
    }
  } else {
    set x [snap_up $hub_right $site_width]
    if {$half eq "hi"} {
      set x [snap_up [expr {$x + $column_width + $column_gap}] $site_width]
    }
  }
  place_inst -name [$inst getName] -location [list $x $y] -orientation $sram_orient($side,$row) -status FIRM
}

dict for {index inst} $clusters {
  set x [expr {$index < 2 ? $core_left : $core_right - $cluster_width}]
  set y [expr {$index % 2 == 0 ? $band_top - $cluster_height : $band_bottom}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $cluster_orient($index) -status FIRM
}

dict for {index inst} $clusters {
  if {[pin_side $inst *] ne [expr {$index < 2 ? "east" : "west"}]} {
    stage_error "[$inst getName] has its pins away from the hub"
  }
}
dict for {key inst} $srams {
  set bank [string index $key 0]
  if {[pin_side $inst dout1*] ne [expr {$bank < 2 ? "east" : "west"}]} {
    stage_error "[$inst getName] has its dout1 edge away from the hub"
  }
  if {[pin_side $inst csb1] ne [expr {$bank % 2 == 0 ? "north" : "south"}]} {
    stage_error "[$inst getName] has its port 1 controls away from the die edge"
  }
}

# CELL STRIPS AND CHANNELS
# Beside every SRAM edge that carries pins, a strip of five rows outside
# the halo is kept for the cells that sram_drivers.tcl places there. The
# rest of each bank block's channels gets soft blockages, so that the placer
# keeps the logic in the hub.
set strip_width [expr {5 * $row_height}]
lassign $macro_halo halo_x halo_y

set soft_blockages 0
foreach {banks left right bottom top} [list \
  {0} $core_left $hub_left [expr {$north_row_bottom - $cluster_channel(north)}] $core_top \
  {1} $core_left $hub_left $core_bottom $band_bottom \
  {2} $hub_right $core_right [expr {$north_row_bottom - $cluster_channel(north)}] $core_top \
  {3} $hub_right $core_right $core_bottom $band_bottom] {
  set keepouts {}
  foreach bank $banks {
    foreach half {lo hi} {
      lappend keepouts [sram_keepout [dict get $srams $bank,$half] $halo_x $halo_y $strip_width]
    }
  }
  incr soft_blockages [block_channels $keepouts $left $bottom $right $top $site_width $row_height]
}
puts "Floorplan: $soft_blockages soft blockages over the bank blocks' channels"

# PINS
# The clock, the reset and the sequencer's ports enter at the north end of
# the hub and the DMA ports at its south end, within the hub's width. On
# the west edge the clusters stand flush with the core, so the west pins
# sit at the two cluster channels, whose wires lead straight into the hub:
# the APB ports at the south channel, beside the SRU and the CSR at the
# hub's south end, and the scan ports at the north channel.
place_pin -pin_name clk -layer met2 -location [list [expr {($hub_left + $hub_right) / 2.0}] $die_height] \
  -force_to_die_boundary

set met3_pitch [microns [[$tech findLayer met3] getPitch]]
proc pin_count {patterns} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}

# Each group takes two met3 tracks a pin. Centred on its channel, a group
# reaches past the channel on both sides. Held clear of the clusters, it
# runs from the channel's cluster edge along the bank block's die-edge
# channel instead.
set apb_length [expr {2.0 * [pin_count {pclk presetn apb_*}] * $met3_pitch}]
set scan_length [expr {2.0 * [pin_count {scan_*}] * $met3_pitch}]
if {$west_pins_clear_of_clusters} {
  set apb_span [expr {$band_bottom - $apb_length}]-$band_bottom
  set scan_span $band_top-[expr {$band_top + $scan_length}]
} else {
  set middle [expr {$south_row_bottom + $bank_height + $cluster_channel(south) / 2.0}]
  set apb_span [expr {$middle - $apb_length / 2.0}]-[expr {$middle + $apb_length / 2.0}]
  set middle [expr {$north_row_bottom - $cluster_channel(north) / 2.0}]
  set scan_span [expr {$middle - $scan_length / 2.0}]-[expr {$middle + $scan_length / 2.0}]
}
set hub_span $hub_left-$hub_right
set_io_pin_constraint -pin_names {rst_n seq_*} -region top:$hub_span
set_io_pin_constraint -pin_names {dma_*} -region bottom:$hub_span
set_io_pin_constraint -pin_names {pclk presetn apb_*} -region left:$apb_span
set_io_pin_constraint -pin_names {scan_*} -region left:$scan_span

for {set slot 0} {$slot < 4} {incr slot} {
  set_io_pin_constraint -pin_names [bus_bits seq_op_bundle [expr {96 * $slot}] 96] -group -order
}
foreach {bus width} {dma_stim_data 64 dma_resp_data 64 apb_paddr 12 apb_pwdata 32 apb_prdata 32 scan_in 17 scan_out 17} {
  set_io_pin_constraint -pin_names [bus_bits $bus 0 $width] -group -order
}
place_pins -hor_layers met3 -ver_layers met2

# OUTLINE FIGURES
set summary [open $stage_dir/outline.summary w]
puts $summary [format "die_width_um %.2f" $die_width]
puts $summary [format "die_height_um %.2f" $die_height]
puts $summary [format "die_area_um2 %.0f" [expr {$die_width * $die_height}]]
puts $summary [format "aspect %.3f" [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
puts $summary [format "core_width_um %.2f" [expr {$core_right - $core_left}]]
puts $summary [format "core_height_um %.2f" [expr {$core_top - $core_bottom}]]
puts $summary [format "bank_hub_um %.2f" [expr {$hub_right - $hub_left}]]
puts $summary [format "cluster_hub_um %.2f" [expr {$core_right - $core_left - 2.0 * $cluster_width}]]
puts $summary [format "vertical_tracks_per_um %.3f" $vertical_tracks]
puts $summary [format "cluster_band_um %.2f %.2f" $band_bottom $band_top]
puts $summary [format "north_row_bottom_um %.2f" $north_row_bottom]
puts $summary [format "south_row_bottom_um %.2f" $south_row_bottom]
close $summary

# BAND BOUNDS
# With band_bounds set, every cell that the plan's cut table puts on one
# side of the line between the two cluster rows is held there (review row
# C-1). Found by query, for each cluster: its return multiplexer, the
# fan-in of its gr_data pins with the five return tag registers that start
# it (the read data registers at the SRAMs and the SRU stay free); its
# stations, the fan-out of its request pins up to and including the first
# registers, with the return tags' first stage. For each bank: its
# multiplexers, the logic in the fan-in of its two SRAMs' inputs back to the
# stations. A cell in the cones of two of these stays free.
#
# The layout tool's placer keeps every other cell out of a region, so the
# regions are small. Each cluster's stations lie in a strip of
# station_fence_width along its edge, as tall as the span of its request
# and read data pins. The return multiplexers of the clusters on one side
# and the multiplexers of the banks on that side share a box in the middle
# of the hub, mux_fence_width wide and mux_fence_height tall, beside the
# band's middle line. A bus that crosses the line then crosses it once, in
# the hub's middle: a read data bit reaches both return multiplexers of the
# far side, and a station's write data both multiplexers of the far side's
# banks, with one wire across. Tried first and dropped (doc/compact.rst,
# Band bounds): the halves of the hub as regions, which left the hub's
# middle to 1,196 cells and pushed the rest to its ends (11,516 overflowed
# gcell edges); and the return multiplexers in the stations' strips and the
# banks' multiplexers in the west and east halves, where each crossing bus
# forked above the line to reach both edges of the hub (band cut 1,356
# tracks for 916 crossing signals).

# The cells reached from NETS through logic, back to their drivers or on
# to their loads, up to and including the first registers and blocks, and
# no more than LEVELS cells deep if LEVELS is not 0.
proc logic_cone {nets direction {levels 0}} {
  set found [dict create]
  set seen [dict create]
  set depth 0
  while {[llength $nets] > 0 && ($levels == 0 || $depth < $levels)} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        dict set found [$inst getName] 1
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
    incr depth
  }
  return [dict keys $found]
}

proc pin_nets {inst pattern direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
        && ($direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isSequential]}]
}

proc return_multiplexer_cells {index} {
  set cells {}
  set cluster [[ord::get_db_block] findInst u_cluster$index]
  foreach name [logic_cone [pin_nets $cluster gr_data* input] back] {
    if {$name ne "u_cluster$index" && (![is_register $name] || [string match *return_tag_6* $name])} {
      lappend cells $name
    }
  }
  if {[llength [lsearch -all -inline $cells *return_tag_6*]] != 5} {
    stage_error "u_cluster$index: expected 5 return tag registers ahead of gr_data"
  }
  return $cells
}

proc station_cells {index tags} {
  set cluster u_cluster$index
  set tag_inputs {}
  foreach name $tags {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend tag_inputs [$iterm getNet]
      }
    }
  }
  set cells [dict create]
  foreach name [logic_cone $tag_inputs back 1] {
    if {[lsearch -exact $tags $name] < 0} {
      dict set cells $name 1
    }
  }
  set requests [concat [pin_nets [[ord::get_db_block] findInst $cluster] gr_req* output] \
    [pin_nets [[ord::get_db_block] findInst $cluster] gw_* output]]
  if {[llength $requests] == 0} {
    stage_error "$cluster: no request pins"
  }
  foreach name [logic_cone $requests forward] {
    if {$name ne $cluster} {
      dict set cells $name 1
    }
  }
  return [dict keys $cells]
}

proc bank_multiplexer_cells {srams bank} {
  set nets {}
  foreach half {lo hi} {
    set sram [dict get $srams $bank,$half]
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match clk* [[$iterm getMTerm] getName]]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set cells {}
  foreach name [logic_cone $nets back] {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      lappend cells $name
    }
  }
  return $cells
}

# The span of a cluster's request and read data pins, in um.
proc station_pin_span {inst} {
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {[regexp {^(gr_|gw_)} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

proc make_region {name left bottom right top cells owner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    if {[llength [dict get $owner $cell]] == 1} {
      $group addInst [$block findInst $cell]
    }
  }
  return [format "%s region x %.2f to %.2f, y %.2f to %.2f, %d cells" $name $left $right $bottom $top \
    [llength [$group getInsts]]]
}

if {[info exists band_bounds] && $band_bounds} {
  set band_middle [expr {($band_bottom + $band_top) / 2.0}]
  set bounds [open $stage_dir/band_bounds.txt w]
  set owner [dict create]
  dict for {index inst} $clusters {
    set set_of(return$index) [return_multiplexer_cells $index]
    set set_of(stations$index) [station_cells $index [lsearch -all -inline $set_of(return$index) *return_tag_6*]]
  }
  foreach bank {0 1 2 3} {
    set set_of(bank$bank) [bank_multiplexer_cells $srams $bank]
  }
  foreach key [lsort [array names set_of]] {
    foreach name $set_of($key) {
      dict lappend owner $name $key
    }
    puts $bounds [format "%s: %d cells, %d of them registers" $key [llength $set_of($key)] \
      [llength [lmap name $set_of($key) {if {[is_register $name]} {set name} else continue}]]]
  }
  set shared 0
  dict for {name owners} $owner {
    if {[llength $owners] > 1} {
      incr shared
    }
  }
  puts $bounds "in two or more of these, left free: $shared cells"
  set listing [open $stage_dir/band_members.txt w]
  foreach key [lsort [array names set_of]] {
    foreach name $set_of($key) {
      puts $listing [list $key $name]
    }
  }
  close $listing

  set lines {}
  dict for {index inst} $clusters {
    if {!$fence_stations} {
      break
    }
    lassign [station_pin_span $inst] bottom top
    if {($index % 2 == 0) != ($bottom >= $band_middle) || ($index % 2 == 0) != ($top >= $band_middle)} {
      stage_error "u_cluster$index: request and read data pins at y $bottom to $top straddle the band's middle"
    }
    set box [$inst getBBox]
    if {$index < 2} {
      set left [microns [$box xMax]]
      set right [expr {$left + $station_fence_width}]
    } else {
      set right [microns [$box xMin]]
      set left [expr {$right - $station_fence_width}]
    }
    lappend lines [make_region stations_$index $left $bottom $right $top $set_of(stations$index) $owner]
  }
  set hub_middle [expr {($core_left + $cluster_width + $core_right - $cluster_width) / 2.0}]
  if {$return_layout eq "core"} {
    set left [expr {$hub_middle - $mux_fence_width / 2.0}]
    set right [expr {$hub_middle + $mux_fence_width / 2.0}]
    set bottom [expr {$band_middle - $mux_fence_height / 2.0}]
    set top [expr {$band_middle + $mux_fence_height / 2.0}]
    set core_cells {}
    foreach key [array names set_of] {
      if {[string match return* $key] || [string match bank* $key]} {
        set core_cells [concat $core_cells $set_of($key)]
      }
    }
    foreach name $core_cells {
      dict set owner $name core
    }
    lappend lines [make_region crossbar $left $bottom $right $top $core_cells $owner]
  }
  dict for {index inst} $clusters {
    if {$return_layout in {core none}} {
      break
    }
    if {$return_layout eq "column"} {
      set left [expr {$hub_middle - $mux_fence_width / 2.0}]
      set right [expr {$hub_middle + $mux_fence_width / 2.0}]
      set step [expr {$index < 2 ? 1 : 0}]
    } else {
      set left [expr {$index < 2 ? $hub_middle - $mux_fence_width / 2.0 : $hub_middle}]
      set right [expr {$left + $mux_fence_width / 2.0}]
      set step 0
    }
    if {$index % 2 == 0} {
      set bottom [expr {$band_middle + $mux_fence_gap + $step * $mux_fence_height}]
      set top [expr {$bottom + $mux_fence_height}]
    } else {
      set top [expr {$band_middle - $mux_fence_gap - $step * $mux_fence_height}]
      set bottom [expr {$top - $mux_fence_height}]
    }
    lappend lines [make_region return_$index $left $bottom $right $top $set_of(return$index) $owner]
  }
  if {$fence_banks} {
    foreach bank {0 1 2 3} {
      set left [expr {$bank < 2 ? $hub_middle - $mux_fence_gap - $bank_fence_width : $hub_middle + $mux_fence_gap}]
      set right [expr {$left + $bank_fence_width}]
      set bottom [expr {$bank % 2 == 0 ? $band_top - $bank_fence_height : $band_bottom}]
      set top [expr {$bottom + $bank_fence_height}]
      lappend lines [make_region bank_$bank $left $bottom $right $top $set_of(bank$bank) $owner]
    }
  }
  if {$fence_issue_inputs} {
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[string match seq_op_bundle* [$bterm getName]]} {
        lappend ports [$bterm getNet]
      }
    }
    set input_cells [lmap name [logic_cone $ports forward] {
      if {[dict exists $owner $name]} continue else {set name}
    }]
    foreach name $input_cells {
      dict set owner $name issue
    }
    set left [expr {$hub_middle - $issue_fence_width / 2.0}]
    set right [expr {$hub_middle + $issue_fence_width / 2.0}]
    set top [expr {$band_top + $issue_fence_above}]
    set bottom [expr {$top - $issue_fence_height}]
    lappend lines [make_region issue_inputs $left $bottom $right $top $input_cells $owner]
  }
  foreach line $lines {
    puts $bounds $line
    puts "Floorplan: $line"
  }
  close $bounds
}
