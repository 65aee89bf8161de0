# MACROS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set srams [emu_srams]
set clusters [emu_clusters]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[dict size $srams] != 8 || [dict size $clusters] != 4 || $macro_count != 12} {
  stage_error "expected 8 SRAMs and 4 clusters, found [dict size $srams], [dict size $clusters] and $macro_count macros in all"
}

# ORIENTATIONS
# The SRAMs stand turned a quarter, with the dout1 edge toward the hub. R90
# and MXR90 both keep the port 0 controls on the south edge, so that both
# blocks read alike from the hub. R270 and MYR90 would face the hub as well,
# but swap north and south.
set sram_probe [dict get $srams 0,lo]
foreach orient {R90 MXR90 R270 MYR90} {
  $sram_probe setOrient $orient
  set side [pin_side $sram_probe dout1*]
  if {$side eq "east" && ![info exists sram_orient(west)]} {
    set sram_orient(west) $orient
  }
  if {$side eq "west" && ![info exists sram_orient(east)]} {
    set sram_orient(east) $orient
  }
}
$sram_probe setOrient R0

set cluster_probe [dict get $clusters 0]
array set cluster_orient [hub_orientations $cluster_probe]
puts "Floorplan: SRAMs $sram_orient(west) west and $sram_orient(east) east, clusters [array get cluster_orient]"

# SIZES
lassign [row_site_size] site_width row_height
set column_width [microns [[$sram_probe getMaster] getHeight]]
set bank_height [microns [[$sram_probe getMaster] getWidth]]
set cluster_width [microns [[$cluster_probe getMaster] getWidth]]
set cluster_height [microns [[$cluster_probe getMaster] getHeight]]

# HUB WIDTH
# The densest cut across the hub lies beside the south bank row, with the
# crossbar at the middle of the hub and the SRU and the DMA ports at its
# south end. These wires cross it:
#   dispatch to clusters 1 and 3 (op_valid, op_slot, op_delay)   2 x 102 = 204
#   requests of clusters 1 and 3 (gr_req_*, gw_*)                2 x  88 = 176
#   read data to clusters 1 and 3 (gr_data)                      2 x  64 = 128
#   read and write ports of banks 1 and 3                        2 x  84 = 168
#   read data of banks 1 and 3                                   2 x  64 = 128
#   SRU port of the crossbar                                               136
#   SRU counts to and from the issue unit                                   18
#   SRU status to the CSR (fail, lane_en, resp_pending)                    129
#                                                                         1087
# The cut between the bank rows carries about 150 fewer, and the cut beside
# the north row about 400 fewer. The wires run on met2 and met4, the
# vertical layers, on the tracks that the global router's adjustments and
# the met4 straps leave. They may take three quarters of these, because the
# hub's own logic is wired on the same layers.
set crossing_wires 1087
set through_share 0.75
set vertical_tracks [hub_tracks_per_um]
set hub_width [snap_up [snap_up [expr {$crossing_wires / $through_share / $vertical_tracks}] 10.0] $site_width]
puts [format "Floorplan: %d wires across the hub, %.2f usable vertical tracks per um, hub %.2f um" \
  $crossing_wires $vertical_tracks $hub_width]

# DIE AND CORE
# Each side is as wide as its cluster or as its SRAM block with the
# die-edge channel, whichever is wider. The SRAM bottom edges sit 0.8 um
# above a multiple of 6.9 um, a placement of sky130 SRAM columns that is
# known to route (the macro is 99 such steps tall, so the top edges do too).
# The north row stands a whole number of met5 strap pitches above the south
# row, because pdn.tcl lays the met5 straps onto the SRAMs' supply bars.
# The row gap is the widest channel, because the APB and scan wires from
# the west edge run through it beside the port controls of both rows.
set column_gap 60.0
set row_gap 100.0
set edge_channel 60.0
set cluster_channel 60.0
set sram_step 6.9
set sram_offset 0.8
if {abs($met5_strap_pitch / $sram_step - round($met5_strap_pitch / $sram_step)) > 1e-6} {
  stage_error "the met5 strap pitch of $met5_strap_pitch um is no multiple of $sram_step um"
}
set row_pitch [snap_up [expr {$bank_height + $row_gap}] $met5_strap_pitch]

set core_left [snap_up $core_margin $site_width]
set core_bottom [snap_up $core_margin $row_height]
set side_width [snap_up [expr {max($cluster_width, $edge_channel + 2.0 * $column_width + $column_gap)}] $site_width]
set hub_left [expr {$core_left + $side_width}]
set hub_right [expr {$hub_left + $hub_width}]
set core_right [expr {$hub_right + $side_width}]

set south_row_bottom [snap_up [expr {$core_bottom + $cluster_height + $cluster_channel}] $sram_step $sram_offset]
set north_row_bottom [expr {$south_row_bottom + $row_pitch}]
set core_top [snap_up [expr {$north_row_bottom + $bank_height + $cluster_channel + $cluster_height}] $row_height $core_bottom]

set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks
puts [format "Floorplan: die %.2f x %.2f um, aspect %.3f, hub from x %.2f to %.2f, bank rows from y %.2f and %.2f" \
  $die_width $die_height [expr {max($die_width, $die_height) / min($die_width, $die_height)}] \
  $hub_left $hub_right $south_row_bottom $north_row_bottom]

# MACRO PLACEMENT
# Bank b sits in row b mod 2 (0 north) on side b / 2 (0 west). The low
# word is in the inner macro, beside the hub.
dict for {key inst} $srams {
  lassign [split $key ,] bank half
  set side [expr {$bank < 2 ? "west" : "east"}]
  set y [expr {$bank % 2 == 0 ? $north_row_bottom : $south_row_bottom}]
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
  place_inst -name [$inst getName] -location [list $x $y] -orientation $sram_orient($side) -status FIRM
}

dict for {index inst} $clusters {
  set x [expr {$index < 2 ? $core_left : $core_right - $cluster_width}]
  set y [expr {$index % 2 == 0 ? $core_top - $cluster_height : $core_bottom}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $cluster_orient($index) -status FIRM
}

dict for {index inst} $clusters {
  if {[pin_side $inst *] ne [expr {$index < 2 ? "east" : "west"}]} {
    stage_error "[$inst getName] has its pins away from the hub"
  }
}
dict for {key inst} $srams {
  if {[pin_side $inst dout1*] ne [expr {[string index $key 0] < 2 ? "east" : "west"}]} {
    stage_error "[$inst getName] has its dout1 edge away from the hub"
  }
}

# CELL STRIPS AND CHANNELS
# Beside every SRAM edge that carries pins, a strip of five rows outside
# the halo is kept open for the drivers and read data registers that
# sram_drivers.tcl places there. The rest of the channels between the
# clusters and the hub gets soft blockages, because logic that the placer
# spreads into them leaves the global router short of tracks at their
# mouths.
set strip_width [expr {5 * $row_height}]
lassign $macro_halo halo_x halo_y

set soft_blockages 0
set channel_bottom [expr {$core_bottom + $cluster_height + $halo_y}]
set channel_top [expr {$core_top - $cluster_height - $halo_y}]
foreach {first_bank left right} [list \
  0 $core_left [microns [[[dict get $srams 0,lo] getBBox] xMax]] \
  2 [microns [[[dict get $srams 2,lo] getBBox] xMin]] $core_right] {
  set keepouts {}
  foreach bank [list $first_bank [expr {$first_bank + 1}]] {
    foreach half {lo hi} {
      lappend keepouts [sram_keepout [dict get $srams $bank,$half] $halo_x $halo_y $strip_width]
    }
  }
  incr soft_blockages [block_channels $keepouts $left $channel_bottom $right $channel_top $site_width $row_height]
}
puts "Floorplan: $soft_blockages soft blockages over the SRAM channels"

# PINS
# The clock enters at the middle of the north edge, the root of a tree that
# runs down the hub. The sequencer's ports share the north edge with it and
# the DMA ports take the south edge, both within the hub's width so that no
# wire from them has to cross a cluster. The APB and scan ports sit on the
# west edge beside the bank-row gap, at half the pin density that the edge
# allows, so that their wires spread over the gap and the met5 above both
# bank rows instead of crowding one channel.
place_pin -pin_name clk -layer met2 -location [list [expr {($hub_left + $hub_right) / 2.0}] $die_height] \
  -force_to_die_boundary

set west_pins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(pclk|presetn|apb_|scan_)} [$bterm getName]]} {
    incr west_pins
  }
}
set gap_middle [expr {($south_row_bottom + $bank_height + $north_row_bottom) / 2.0}]
set west_half_span [expr {$west_pins * 2 * [microns [[$tech findLayer met3] getPitch]]}]
set hub_span $hub_left-$hub_right
set west_span [expr {$gap_middle - $west_half_span}]-[expr {$gap_middle + $west_half_span}]
set_io_pin_constraint -pin_names {rst_n seq_*} -region top:$hub_span
set_io_pin_constraint -pin_names {dma_*} -region bottom:$hub_span
set_io_pin_constraint -pin_names {pclk presetn apb_* scan_*} -region left:$west_span

# Buses keep their bit order along the edge, the bundle one slot at a time
# so that the groups can pass the clock pin.
for {set slot 0} {$slot < 4} {incr slot} {
  set_io_pin_constraint -pin_names [bus_bits seq_op_bundle [expr {96 * $slot}] 96] -group -order
}
foreach {bus width} {dma_stim_data 64 dma_resp_data 64 apb_paddr 12 apb_pwdata 32 apb_prdata 32 scan_in 17 scan_out 17} {
  set_io_pin_constraint -pin_names [bus_bits $bus 0 $width] -group -order
}
place_pins -hor_layers met3 -ver_layers met2
