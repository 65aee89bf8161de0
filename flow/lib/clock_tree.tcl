# PLACES AND GROUPS
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center_of {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Items are {object x y}. They are cut in halves of equal count across the
# longer side of their box until there are count groups.
proc bisect {items count} {
  if {$count <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set lower [expr {$count / 2}]
  set half [expr {int(round([llength $sorted] * double($lower) / $count))}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$half - 1}]] $lower] \
    [bisect [lrange $sorted $half end] [expr {$count - $lower}]]]
}

proc load_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip && ![$iterm isOutputSignal]} {
      lappend points [list $iterm {*}[inst_point [$iterm getInst]]]
    }
  }
  return $points
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A new cell of the kit between a net and a new net of the given name.
proc clock_cell {name cell input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::cell_prefix$cell] $name]
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_ clkinv_ clknet_} $name]]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      INPUT { $iterm connect $input }
      OUTPUT { $iterm connect $output }
    }
  }
  place_at $inst $x $y
  return $output
}

# Items are joined into groups, nearest pairs first, as long as a group
# costs at most span: half the perimeter of its box plus pin_length for each
# item, all in database units, as a measure of the load that the group puts
# on its driver. An item that joins nothing goes to the group with its
# nearest member.
proc join_to_span {items span pin_length} {
  set groups {}
  foreach item $items {
    lassign $item object x y
    lappend groups [list [list $item] $x $y $x $y]
  }
  while {1} {
    set best {}
    set count [llength $groups]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $groups $i] members x0 y0 x1 y1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $groups $j] other u0 v0 u1 v1
        set extent [expr {max($x1, $u1) - min($x0, $u0) + max($y1, $v1) - min($y0, $v0) + $pin_length * ([llength $members] + [llength $other])}]
        if {$extent <= $span && ($best eq "" || $extent < [lindex $best 0])} {
          set best [list $extent $i $j]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best extent i j
    lassign [lindex $groups $i] members x0 y0 x1 y1
    lassign [lindex $groups $j] other u0 v0 u1 v1
    set joined [list [concat $members $other] [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $joined]
  }

  set joined {}
  set single {}
  foreach group $groups {
    if {[llength [lindex $group 0]] > 1} {
      lappend joined [lindex $group 0]
    } else {
      lappend single [lindex $group 0 0]
    }
  }
  if {[llength $joined] == 0} {
    return [list [lmap item $single {set item}]]
  }
  foreach item $single {
    lassign $item object x y
    set nearest -1
    set distance 0
    for {set i 0} {$i < [llength $joined]} {incr i} {
      foreach member [lindex $joined $i] {
        set gap [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$nearest < 0 || $gap < $distance} {
          set nearest $i
          set distance $gap
        }
      }
    }
    lset joined $nearest [concat [lindex $joined $nearest] [list $item]]
  }
  return $joined
}

# GATE COPIES
# Each clock gate whose name matches is copied until every copy drives a
# group of its flops that costs at most span um (join_to_span), and stands
# at their middle.
# A copy takes the gate's clock and enable, and the test enable of its first
# flop, which is the same signal from a nearer branch of its buffer tree.
proc split_clock_gates {pattern span pin_length} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match $pattern [$gate getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set index 0
    foreach group [join_to_span [load_points $net $output] [expr {int($span * $units)}] [expr {int($pin_length * $units)}]] {
      set copy $gate
      set group_net $net
      if {$index > 0} {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
        set group_net [odb::dbNet_create $block "[$net getName]_$index"]
        foreach pin {CLK GATE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set first [[lindex $group 0 0] getInst]
        [$copy findITerm SCE] connect [[$first findITerm $::scan_enable_pin] getNet]
        [$copy findITerm GCLK] connect $group_net
        foreach load $group {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $group_net
        }
        incr copies
      }
      place_at $copy {*}[center_of $group]
      incr index
    }
  }
  puts "Clock tree: $copies copies of the clock gates $pattern"
}

# FLOP GROUPS
# The flops that hang on the clock net itself are joined into groups as the
# gate copies are, each behind a buffer of its own, so that they see one
# cell more between trunk and pin, as the flops behind the gates do. The
# flops are first cut into parts of about 64, because joining takes time
# that grows with the cube of the count.
proc group_clock_flops {clock_net span pin_length cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set flops {}
  foreach load [load_points $clock_net NULL] {
    set master [[[lindex $load 0] getInst] getMaster]
    if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
      lappend flops $load
    }
  }
  set index 0
  foreach part [bisect $flops [expr {max(1, [llength $flops] / 64)}]] {
    foreach group [join_to_span $part [expr {int($span * $units)}] [expr {int($pin_length * $units)}]] {
      set net [clock_cell clkbuf_group_$index $cell $clock_net {*}[center_of $group]]
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr index
    }
  }
  puts "Clock tree: [llength $flops] flops in $index groups"
}

# TRUNK
# The root stands at the clock pin and drives one trunk cell in the middle
# of each of trunks parts of the loads, and each trunk cell drives leaves
# of at most leaf_size loads. The root and the trunk cells are inverters,
# which pass the edge sooner than buffers of the same size, so the leaves
# see the clock upright.
proc build_clock_trunk {clock_port root_cell trunks trunk_cell leaf_size leaf_cell} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set loads [load_points $clock_net NULL]
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  set pin [[$block findBTerm $clock_port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set root_net [clock_cell clkinv_root $root_cell $clock_net $x $y]

  set trunk 0
  set leaves 0
  foreach part [bisect $loads $trunks] {
    set trunk_net [clock_cell clkinv_trunk_$trunk $trunk_cell $root_net {*}[center_of $part]]
    set count [expr {int(ceil([llength $part] / double($leaf_size)))}]
    set leaf 0
    foreach group [bisect $part $count] {
      set leaf_net [clock_cell clkbuf_leaf_${trunk}_$leaf $leaf_cell $trunk_net {*}[center_of $group]]
      foreach load $group {
        [lindex $load 0] connect $leaf_net
      }
      incr leaf
      incr leaves
    }
    incr trunk
  }
  puts "Clock tree: root at the $clock_port pin, $trunk trunk cells, $leaves leaves for [llength $loads] loads"
}

# CLOCK TIMING
proc clock_arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match *dlclkp* [$master getName]]}]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# The cells whose loads are all flops, each with the clock pins of its flops.
proc flop_drivers {clock_net} {
  set drivers {}
  set front [list $clock_net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_flop $inst]} {
          continue
        }
        set output [clock_output $inst]
        if {$output eq "NULL"} {
          continue
        }
        set flops {}
        set others 0
        foreach load [[$output getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          if {[is_flop [$load getInst]]} {
            lappend flops [sta_pin $load]
          } else {
            incr others
          }
        }
        if {$others == 0 && [llength $flops] > 0} {
          lappend drivers [list $inst $flops]
        } else {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $drivers
}

proc latest_at {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin}]]
}

proc slowest_at {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# BALANCE
# The cells that drive flops (gate copies and group buffers) are evened out
# against the latest flop of the tree. One that clocks its flops earlier
# than that by more than pad_delay takes a pad cell in front of its clock
# input, and pads that overshoot are taken out again. Then every cell of the
# tree whose kind is in families (each listed from the largest size down)
# is made smaller one size at a time while its flops come later but no
# later than the latest, and its flops see edges no slower than slew_limit
# ns. A smaller cell can be the faster one at a light load, and such a step
# is taken back.
proc balance_clock_tree {clock_net pad_cell pad_delay families slew_limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set drivers [flop_drivers $clock_net]
  set latest [tcl::mathfunc::max {*}[lmap driver $drivers {latest_at [lindex $driver 1]}]]

  # PADS
  set pads {}
  set index 0
  foreach driver $drivers {
    lassign $driver inst flops
    if {[latest_at $flops] > $latest - $pad_delay} {
      continue
    }
    set input [clock_input $inst]
    set net [$input getNet]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::cell_prefix$pad_cell] clkbuf_pad_$index]
    set pad_net [odb::dbNet_create $block clknet_pad_$index]
    [clock_input $pad] connect $net
    [$pad findITerm X] connect $pad_net
    $input disconnect
    $input connect $pad_net
    place_at $pad {*}[inst_point $inst]
    lappend pads [list $pad $inst $net]
    incr index
  }
  estimate_parasitics -placement
  set removed 0
  foreach item $pads {
    lassign $item pad inst net
    set flops [lindex [lsearch -inline -index 0 $drivers $inst] 1]
    if {[latest_at $flops] > $latest} {
      set pad_net [[$pad findITerm X] getNet]
      set input [clock_input $inst]
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      incr removed
    }
  }
  estimate_parasitics -placement

  # SIZES
  # Leaves go first, then the pads and the cells that drive flops, each
  # level from the cell with the earliest flops on.
  set level 0
  set front [list $clock_net]
  set depth {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_flop $inst] || [clock_output $inst] eq "NULL"} {
          continue
        }
        lappend next [[clock_output $inst] getNet]
        dict lappend depth $level $inst
      }
    }
    set front $next
    incr level
  }
  set below {}
  foreach level [lsort -integer -decreasing [dict keys $depth]] {
    foreach inst [dict get $depth $level] {
      set flops {}
      foreach load [[[clock_output $inst] getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[is_flop [$load getInst]]} {
          lappend flops [sta_pin $load]
        } elseif {[dict exists $below [[$load getInst] getName]]} {
          lappend flops {*}[dict get $below [[$load getInst] getName]]
        }
      }
      dict set below [$inst getName] $flops
    }
  }
  set steps 0
  foreach level [lsort -integer [dict keys $depth]] {
    set order {}
    foreach inst [dict get $depth $level] {
      set flops [dict get $below [$inst getName]]
      if {[llength $flops] > 0} {
        lappend order [list $inst [latest_at $flops] $flops]
      }
    }
    foreach item [lsort -real -index 1 $order] {
      lassign $item inst arrival flops
      set loads {}
      foreach load [[[clock_output $inst] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads [sta_pin $load]
        }
      }
      set limit [expr {[llength $loads] == [llength $flops] ? $slew_limit : 2.0 * $slew_limit}]
      foreach family $families {
        set names [lmap name $family {set name $::cell_prefix$name}]
        set size [lsearch -exact $names [[$inst getMaster] getName]]
        if {$size < 0} {
          continue
        }
        while {$size < [llength $names] - 1} {
          set master [$inst getMaster]
          set before [latest_at $flops]
          $inst swapMaster [[ord::get_db] findMaster [lindex $names [expr {$size + 1}]]]
          set after [latest_at $flops]
          if {$after <= $before || $after > $latest || [slowest_at $loads] > $limit} {
            $inst swapMaster $master
            break
          }
          incr size
          incr steps
        }
      }
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap driver [flop_drivers $clock_net] {
    tcl::mathfunc::min {*}[lmap pin [lindex $driver 1] {clock_arrival $pin}]}]]
  puts [format "Clock tree: %d pads kept of %d, %d steps down, flops clocked at %.3f to %.3f ns" \
    [expr {[llength $pads] - $removed}] [llength $pads] $steps $earliest $latest]
}
