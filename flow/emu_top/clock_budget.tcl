# CLOCK BUDGET
# The clock stage, routing and final check the budget of both levels on
# their own wires. A cluster's flops see the clock at its pin plus the clock
# tree path of its view, between the view's least and greatest, both scaled
# by the late derate like every cell delay of the setup corner.
proc liberty_table {text pin kind} {
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $kind;" $text $start]
  if {$start < 0 || $at < 0} {
    stage_error "the cluster view has no $kind on $pin"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set head [string first "lu_table_template($template)" $text]
  regexp -start $head {index_1\("([^"]*)"\)} $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc table_at {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc check_clock_budget {stage} {
  global sram_cell cluster_cell
  set view_file [string map [list CORNER $::setup_corner] [lsearch -inline $::macro_libs *$cluster_cell*]]
  set file [open $view_file]
  set view [read $file]
  close $file
  set least_path [liberty_table $view clk min_clock_tree_path]
  set greatest_path [liberty_table $view clk max_clock_tree_path]
  set late_derate [expr {1.0 + $::ocv_derate}]

  set registers [get_cells -quiet [all_registers -clock clk -edge_triggered -cells] \
    -filter "ref_name != $sram_cell && ref_name != $cluster_cell"]
  set register_pins [get_pins -of_objects $registers -filter "is_clock"]
  set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_cell"] -filter "is_clock"]
  set cluster_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $cluster_cell"] -filter "name == clk"]

  foreach {group pins} [list registers $register_pins srams $sram_pins clusters $cluster_pins] {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early($group) [tcl::mathfunc::min {*}$arrivals]
    set late($group) [tcl::mathfunc::max {*}$arrivals]
  }
  set inside_early {}
  set inside_late {}
  foreach pin $cluster_pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    lappend inside_early [expr {$arrival + $late_derate * [table_at $least_path $slew]}]
    lappend inside_late [expr {$arrival + $late_derate * [table_at $greatest_path $slew]}]
  }
  set early(cluster_flops) [tcl::mathfunc::min {*}$inside_early]
  set late(cluster_flops) [tcl::mathfunc::max {*}$inside_late]

  set counts [list [llength $register_pins] [llength $sram_pins] [llength $cluster_pins] [llength $cluster_pins]]
  set sinks {registers srams cluster_flops}
  set insertion [tcl::mathfunc::max {*}[lmap group $sinks {set late($group)}]]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}[lmap group $sinks {set early($group)}]]}]

  set report [open $::stage_dir/$stage.clock.rpt w]
  foreach group {registers srams clusters cluster_flops} count $counts {
    puts $report [format "%-14s %5d pins, clock arrives %.3f to %.3f ns" $group $count $early($group) $late($group)]
  }
  puts $report [format "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over registers, SRAMs and cluster flops" \
    $insertion $::clock_insertion_limit $skew $::clock_skew_limit]
  close $report
  puts [exec cat $::stage_dir/$stage.clock.rpt]

  # The SRAM clock pins count among the sinks, so a tree builder that hangs
  # them on a shorter tree of their own, which only flat timing would show,
  # fails on skew.
  if {$insertion > $::clock_insertion_limit} {
    stage_error "clock insertion of [format %.3f $insertion] ns over the limit of $::clock_insertion_limit ns"
  }
  if {$skew > $::clock_skew_limit} {
    stage_error "clock skew of [format %.3f $skew] ns over the limit of $::clock_skew_limit ns"
  }
}
