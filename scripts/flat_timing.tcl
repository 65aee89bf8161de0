if {[catch {source scripts/flat_design.tcl} message]} {
  give_up "setup: $message"
}

# The slow corner is timed for setup and the fast one for hold.
if {$corner eq $setup_corner} {
  set check setup
  set side max
} elseif {$corner eq $hold_corner} {
  set check hold
  set side min
} else {
  give_up "$corner is neither the setup corner $setup_corner nor the hold corner $hold_corner"
}
set tag "$mode $corner $check"
set report $reports/${mode}_$corner

proc path_class {end} {
  set regions [lmap point [get_property $end points] {region [get_property $point pin]}]
  set first [lindex $regions 0]
  set last [lindex $regions end]
  if {[llength [lsort -unique $regions]] == 1} {
    return [expr {$first eq "top" ? "top" : "inside $first"}]
  } elseif {$first eq "top"} {
    return "into $last"
  } elseif {$last eq "top"} {
    return "out of $first"
  } elseif {$first eq $last} {
    return "$first through the top"
  }
  return "$first to $last"
}

proc path_line {end} {
  format "%8.3f  %-22s %s -> %s" [get_property $end slack] [path_class $end] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# SUMMARY
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]
puts [format "FLAT %s WNS %.3f TNS %.3f endpoints %d failing %d" $tag $worst $total [sta::endpoint_count] $failing]

# WORST PATHS
proc by_slack {ends} {
  set ranked [lmap end $ends {list [get_property $end slack] $end}]
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set index 0
foreach end [lrange [by_slack $ends] 0 9] {
  puts [format "PATH %s %2d %s" $tag [incr index] [path_line $end]]
}
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report.worst.rpt
report_checks -path_delay $side -group_path_count 1000 -slack_max 0.0 -format end > $report.failing.rpt

# BLOCK BOUNDARY
# Paths into and out of the blocks pass their port pins, and paths inside
# start and end on their registers.
set inputs {}
set outputs {}
foreach block $block_names {
  foreach pin [get_pins $block/* -filter "direction == input"] {
    if {[get_full_name $pin] ne "$block/clk"} {
      lappend inputs $pin
    }
  }
  lappend outputs {*}[get_pins $block/* -filter "direction == output"]
}
set registers [lmap cell [all_registers -edge_triggered -cells] {expr {[region $cell] eq "top" ? [continue] : $cell}}]
set groups [list into [list -through $inputs] "out of" [list -through $outputs] inside [list -from $registers -to $registers]]
foreach {group filter} $groups {
  set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "BOUNDARY $tag $group: no path"
    continue
  }
  puts "BOUNDARY $tag [format %-8s $group] [path_line [lindex [by_slack $ends] 0]]"
  report_checks -path_delay $side {*}$filter -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > "$report.[string map {{ } _} $group].rpt"
}

# PORT BUDGETS
# The cluster's constraints give the top these shares of the functional
# cycle, counted from the mean clock arrival at the cluster's registers.
# The wire across a port counts to the top: an input's share ends at the
# cell pins behind the port and an output's begins at the cell that drives
# it. Pin times are read instead of one path search a port, because the
# layout tool's timer runs out of path handles after about a thousand
# searches in one session. Scan ports are left out, since they carry data
# only in shift mode.
set port_budgets {
  gr_data*  gr_data 4.5
  gr_req_*  output  7.0
  gw_*      output  7.0
  scan_*    scan    {}
  *         input   6.0
}
set period [get_property [get_clocks clk] period]

proc finite {values} {
  return [lmap value $values {expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : [continue]}}]
}

proc pin_times {pins kind} {
  return [finite [concat {*}[lmap pin $pins {list [get_property $pin ${kind}_rise] [get_property $pin ${kind}_fall]}]]]
}

# The port joins a net of the top to one of the block, which is named after
# the port. Its cell pins are sorted by side and direction.
proc port_leaves {pin block} {
  set leaves {inner,input {} inner,output {} outer,input {} outer,output {}}
  set nets [concat [get_nets -quiet -of_objects $pin] [get_nets -quiet [get_full_name $pin]]]
  foreach leaf [get_pins -quiet -of_objects $nets] {
    if {![get_property $leaf is_hierarchical]} {
      dict lappend leaves [expr {[region $leaf] eq $block ? "inner" : "outer"}],[get_property $leaf direction] $leaf
    }
  }
  return $leaves
}

if {$check eq "setup" && $mode eq "func"} {
  set tightest {}
  set timed {}
  set untimed {}
  set table [open $report.ports.tsv w]
  puts $table "port\tdirection\tbudget_ns\ttop_leg_ns\tbudget_slack_ns\tflat_slack_ns"
  foreach block $block_names {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[region $pin] eq $block} {
        lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "BUDGET %s %-10s clock at %.3f ns, mean of %d registers" $tag $block $mean [llength $arrivals]]

    foreach pin [concat $inputs $outputs] {
      if {[region $pin] ne $block} {
        continue
      }
      set port [string range [get_full_name $pin] [string length $block/] end]
      set direction [get_property $pin direction]
      foreach {pattern group budget} $port_budgets {
        if {[string match $pattern $port]} {
          break
        }
      }
      if {$budget eq ""} {
        continue
      }

      set leaves [port_leaves $pin $block]
      set leg ""
      if {$direction eq "input"} {
        set loads [dict get $leaves inner,input]
        set arrivals [pin_times $loads arrival_max]
        if {[llength $arrivals] > 0} {
          set leg [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
        }
      } else {
        set loads [dict get $leaves outer,input]
        set required {}
        foreach edge {rise fall} {
          set arrivals [finite [lmap leaf [dict get $leaves inner,output] {get_property $leaf arrival_max_$edge}]]
          set slacks [finite [lmap leaf $loads {get_property $leaf slack_max_$edge}]]
          if {[llength $arrivals] > 0 && [llength $slacks] > 0} {
            lappend required [expr {[tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$slacks]}]
          }
        }
        if {[llength $required] > 0} {
          set leg [expr {$mean + $period - [tcl::mathfunc::min {*}$required]}]
        }
      }
      set slacks [pin_times $loads slack_max]
      set key $block,$group
      if {$leg eq "" || [llength $slacks] == 0} {
        dict incr untimed $key
        continue
      }

      set slack [tcl::mathfunc::min {*}$slacks]
      set margin [expr {$budget - $leg}]
      puts $table [format "%s/%s\t%s\t%.1f\t%.3f\t%.3f\t%.3f" $block $port $direction $budget $leg $margin $slack]
      if {![dict exists $tightest $key] || $margin < [lindex [dict get $tightest $key] 0]} {
        dict set tightest $key [list $margin $leg $budget $slack $port]
      }
      dict incr timed $key
    }
  }
  close $table

  foreach block $block_names {
    foreach group {input gr_data output} {
      set key $block,$group
      set skipped [expr {[dict exists $untimed $key] ? [dict get $untimed $key] : 0}]
      if {![dict exists $tightest $key]} {
        puts [format "BUDGET %s %-10s %-7s no timed port, %d untimed" $tag $block $group $skipped]
        continue
      }
      lassign [dict get $tightest $key] margin leg budget slack port
      puts [format "BUDGET %s %-10s %-7s %3d ports, top leg %.3f of %.1f ns, budget slack %6.3f, flat slack %6.3f at %s%s" \
        $tag $block $group [dict get $timed $key] $leg $budget $margin $slack $port \
        [expr {$skipped > 0 ? ", $skipped untimed" : ""}]]
    }
  }
}

# VIEW ARCS
# The functional sessions write the timing at every block port and every
# port of the top, at this session's side, for the comparison with the
# timing views (scripts/view_timing.tcl). A block input is given by its
# driver in the top and the worst cell pin behind it, and a block output by
# its driver inside and every load in the top, since the port itself is no
# timing node. Clocks and the case-analysis scan controls carry no arcs.
set arc_groups {
  clk       {}
  pclk      {}
  scan_en   {}
  scan_mode {}
  op_*      op
  gr_data*  gr_data
  gr_req_*  gr_req
  gw_*      gw
  seq_*     seq
  dma_*     dma
  apb_*     apb
  scan_*    scan
  rst_n     rst_n
  presetn   presetn
}

proc arc_group {port} {
  foreach {pattern group} $::arc_groups {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  give_up "port $port is in no group of the view comparison"
}

proc least {values} {
  set values [finite $values]
  if {[llength $values] == 0} {
    return -
  }
  return [format %.4f [tcl::mathfunc::min {*}$values]]
}

proc arc_time {object kind edge} {
  return [least [list [get_property $object ${kind}_${::side}_$edge]]]
}

proc arc_row {channel key group direction role object {slacks {}}} {
  set times [lmap kind {arrival slack} {
    lmap edge {rise fall} {arc_time $object $kind $edge}
  }]
  if {$slacks ne ""} {
    lset times 1 $slacks
  }
  puts $channel [join [list $key $group $direction $role [get_full_name $object] {*}[concat {*}$times]] \t]
}

if {$mode in {func view}} {
  set table [open $report.arcs.tsv w]
  puts $table "# generated by scripts/flat_timing.tcl, $mode $corner, $side times"
  puts $table "port\tgroup\tdirection\trole\tobject\tarrival_rise_ns\tarrival_fall_ns\tslack_rise_ns\tslack_fall_ns"
  set written 0
  foreach block $block_names {
    foreach pin [get_pins $block/*] {
      set key [get_full_name $pin]
      set group [arc_group [string range $key [string length $block/] end]]
      if {$group eq ""} {
        continue
      }
      set direction [get_property $pin direction]
      set leaves [port_leaves $pin $block]
      set ports [lmap port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        expr {[get_property $port direction] ne $direction ? [continue] : $port}
      }]
      if {$direction eq "input"} {
        foreach driver [concat [dict get $leaves outer,output] $ports] {
          arc_row $table $key $group $direction driver $driver
        }

        # The pin behind the port with the least slack stands for the port,
        # and each edge takes the least slack of all of them.
        set inside [dict get $leaves inner,input]
        set ranked [lsort -real -index 0 [lmap leaf $inside {
          set slack [least [list [get_property $leaf slack_${side}_rise] [get_property $leaf slack_${side}_fall]]]
          expr {$slack eq "-" ? [continue] : [list $slack $leaf]}
        }]]
        if {[llength $ranked] > 0} {
          set slacks [lmap edge {rise fall} {least [lmap leaf $inside {get_property $leaf slack_${side}_$edge}]}]
          arc_row $table $key $group $direction inside [lindex $ranked 0 1] $slacks
        }
      } else {
        foreach driver [dict get $leaves inner,output] {
          arc_row $table $key $group $direction inside $driver
        }
        foreach load [concat [dict get $leaves outer,input] $ports] {
          if {[region $load] eq "top"} {
            arc_row $table $key $group $direction load $load
          }
        }
      }
      incr written
    }
  }
  foreach port [get_ports *] {
    set group [arc_group [get_full_name $port]]
    if {$group eq ""} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      arc_row $table [get_full_name $port] $group $direction driver $port
      arc_row $table [get_full_name $port] $group $direction inside $port
    } else {
      arc_row $table [get_full_name $port] $group $direction load $port
    }
    incr written
  }
  close $table
  puts "ARCS $tag: $written ports of the blocks and the top in $report.arcs.tsv"
}

# VERDICT
if {$worst < 0.0} {
  puts "FAIL $tag: WNS [format %.3f $worst] ns on $failing endpoints, see $report.failing.rpt"
  exit 1
}
puts "PASS $tag: WNS [format %.3f $worst] ns"
exit 0
