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
