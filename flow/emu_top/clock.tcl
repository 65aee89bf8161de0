# CLOCK TREE
# The clock enters at the middle of the north edge, and the tree runs down
# the hub to the top's registers, the sixteen SRAM clock pins and the four
# cluster clock pins. The clusters' timing views carry their own insertion
# as clock tree paths, so the tree reaches each cluster pin early by that
# much.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew

# BALANCE
# A tree builder may hang macro clock pins on a shorter tree of their own,
# which only flat timing would show. The SRAM clock pins must arrive within
# the registers' spread, widened by the skew limit on each side.
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

set registers [get_cells -quiet [all_registers -clock clk -edge_triggered -cells] \
  -filter "ref_name != $sram_cell && ref_name != $cluster_cell"]
set register_pins [get_pins -of_objects $registers -filter "is_clock"]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_cell"] -filter "is_clock"]
set cluster_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $cluster_cell"] -filter "name == clk"]

set report [open $stage_dir/cts.balance.rpt w]
foreach {group pins} [list registers $register_pins srams $sram_pins clusters $cluster_pins] {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early($group) [tcl::mathfunc::min {*}$arrivals]
  set late($group) [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "%-10s %5d pins, clock arrives %.3f to %.3f ns" $group [llength $pins] $early($group) $late($group)]
}
close $report
puts [exec cat $stage_dir/cts.balance.rpt]

if {$early(srams) < $early(registers) - $clock_max_skew || $late(srams) > $late(registers) + $clock_max_skew} {
  stage_error "the SRAM clock pins arrive at [format %.3f $early(srams)] to [format %.3f $late(srams)] ns, away from the registers"
}
