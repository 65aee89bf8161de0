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

# The clock tree paths of the cluster's view at the setup corner, and the
# clock pins of the top's own registers.
proc cluster_view_paths {} {
  set view_file [string map [list CORNER $::setup_corner] [lsearch -inline $::macro_libs *$::cluster_cell*]]
  set file [open $view_file]
  set view [read $file]
  close $file
  return [list [liberty_table $view clk min_clock_tree_path] [liberty_table $view clk max_clock_tree_path]]
}

proc top_register_clock_pins {} {
  set registers [get_cells -quiet [all_registers -clock clk -edge_triggered -cells] \
    -filter "ref_name != $::sram_cell && ref_name != $::cluster_cell"]
  return [get_pins -of_objects $registers -filter "is_clock"]
}

proc check_clock_budget {stage} {
  global sram_cell cluster_cell
  lassign [cluster_view_paths] least_path greatest_path
  set late_derate [expr {1.0 + $::ocv_derate}]

  set register_pins [top_register_clock_pins]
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

# CLUSTER CLOCK PADS
# The tree builder reached the four cluster clock pins 0.16 to 0.43 ns
# apart in the runs of commit f4555c6, and the clusters' flops, which lie
# 1.59 to 1.84 ns behind their pin in the view, then set the earliest
# arrival of the whole budget while the SRAMs set the latest (skew 0.77 to
# 0.90 ns against the limit of 0.8). A cluster whose flops, taken at the
# middle of their span, come earlier than the middle of the top's own
# registers and SRAMs by more than the threshold gets a pad cell in front of
# its clock pin, one a round, until none does. A cluster that comes later
# is left alone, since a pad can only delay.
set cluster_clock_pad clkbuf_2
set cluster_clock_pad_threshold 0.1
set cluster_clock_pad_rounds 6

proc cluster_clock_windows {} {
  global sram_cell cluster_cell
  lassign [cluster_view_paths] least_path greatest_path
  set late_derate [expr {1.0 + $::ocv_derate}]

  set pins [top_register_clock_pins]
  lappend pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_cell"] -filter "is_clock"]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]

  set windows {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $cluster_cell"] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set early [expr {$arrival + $late_derate * [table_at $least_path $slew]}]
    set late [expr {$arrival + $late_derate * [table_at $greatest_path $slew]}]
    lappend windows [list [get_full_name [get_property $pin instance]] [expr {($early + $late) / 2.0}]]
  }
  return [list $middle $windows]
}

proc balance_block_clocks {parasitics} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::cell_prefix$::cluster_clock_pad]
  set added 0
  for {set round 1} {$round <= $::cluster_clock_pad_rounds} {incr round} {
    lassign [cluster_clock_windows] middle windows
    set padded 0
    foreach window $windows {
      lassign $window name centre
      if {$centre >= $middle - $::cluster_clock_pad_threshold} {
        continue
      }
      set inst [$block findInst $name]
      set iterm [$inst findITerm clk]
      set net [$iterm getNet]
      set pad [odb::dbInst_create $block $master clkpad_${name}_$added]
      set pad_net [odb::dbNet_create $block clkpad_net_${name}_$added]
      $pad_net setSigType CLOCK
      foreach pad_pin [$pad getITerms] {
        switch [[$pad_pin getMTerm] getIoType] {
          INPUT  { $pad_pin connect $net }
          OUTPUT { $pad_pin connect $pad_net }
        }
      }
      $iterm disconnect
      $iterm connect $pad_net
      set box [$iterm getBBox]
      $pad setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
        [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
      $pad setPlacementStatus PLACED
      puts [format "Cluster clock: %s at %.3f ns against %.3f, pad %d added" $name $centre $middle [incr added]]
      incr padded
    }
    if {$padded == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -$parasitics
  }
  lassign [cluster_clock_windows] middle windows
  foreach window $windows {
    puts [format "Cluster clock: %s flops at %.3f ns, top registers and SRAMs at %.3f ns" {*}$window $middle]
  }
}
