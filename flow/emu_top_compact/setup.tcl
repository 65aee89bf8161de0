# COMPACT OUTLINE
# Read after the 1.x top's settings, which the derivative keeps apart from
# its floorplan. The wire counts of the two hub cuts and the channel widths
# are derived in the plan (doc/compact.rst, Cuts and Outline).
set crossing_wires(clusters) 914
set crossing_wires(banks) 706
set through_share 0.75
set edge_channel 60.0          ;# west and east die edges, outer SRAMs' write pins
set column_gap 60.0            ;# outer SRAM's dout1 and inner SRAM's write pins
set die_edge_channel 40.0      ;# north and south die edges, port 1 controls
set cluster_channel(north) 60.0  ;# port 0 controls, and the scan pins' wires
set cluster_channel(south) 60.0  ;# port 0 controls, and the APB pins' wires
set west_pins_clear_of_clusters 0

# The tracks of met2 and met4 per um of hub width that the global router's
# adjustments and the met4 straps leave.
proc usable_vertical_tracks {} {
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
