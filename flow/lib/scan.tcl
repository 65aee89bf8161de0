# SCAN SWAP
# Every plain flop becomes its scan twin, with the test enable on the scan
# enable port. The scan data pins stay open until the chains are stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp "^${::cell_prefix}(e?df\[a-z\]+)_(\\d+)\$" [$master getName] -> base size]} {
      continue
    }
    set twin [scan_twin $base $size]
    if {$twin eq "NULL"} {
      stage_error "no scan twin for [$master getName] ([$inst getName])"
    }
    set scan_flop [replace_master $inst $twin]
    [$scan_flop findITerm $::scan_enable_pin] connect $enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped for their scan twins"
}

# The twin has more pins than the flop, so the instance is made anew under
# its own name and takes over every connection.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  return $new
}

proc scan_twin {base size} {
  set db [ord::get_db]
  foreach step {0 1 -1 2 -2 3 -3} {
    set master [$db findMaster "${::cell_prefix}s${base}_[expr {$size + $step}]"]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

# SCAN STITCH
# Chains of one clock share its flops in bands of equal count, the first
# chain in the band with the highest flops. Within a band the chain runs in
# an even number of rows that turn at the band's edges, so that it starts
# and ends on the same side.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set clocks {}
  foreach chain $::scan_chains {
    lassign $chain clock source sink
    lappend chains($clock) [list $source $sink]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }

  set index 0
  foreach clock $clocks {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $register]]
      if {$inst ne "NULL" && [$inst findITerm $::scan_data_pin] ne "NULL"} {
        lappend flops [list $inst {*}[inst_center $inst]]
      }
    }
    set count [llength $chains($clock)]
    set flops [lsort -real -decreasing -index 2 $flops]
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]

    for {set chain 0} {$chain < $count} {incr chain} {
      set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
      set order [serpentine $band [expr {2 * (($::scan_rows_per_chain + 1) / 2)}]]
      set order [keep_off_end $order]
      lassign [lindex $chains($clock) $chain] source sink
      connect_chain $index $order $source $sink
      puts "Scan: chain $index on $clock from $source to $sink, [llength $order] flops"
      incr index
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {band rows} {
  if {[llength $band] == 0} {
    return {}
  }
  set top [lindex $band 0 2]
  set bottom [lindex $band end 2]
  set height [expr {max(1.0, double($top - $bottom)) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    set members($row) {}
  }
  foreach flop $band {
    set row [expr {min($rows - 1, int(($top - [lindex $flop 2]) / $height))}]
    lappend members($row) $flop
  }
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    if {$row % 2 == 0} {
      set sorted [lsort -integer -decreasing -index 1 $members($row)]
    } else {
      set sorted [lsort -integer -increasing -index 1 $members($row)]
    }
    foreach flop $sorted {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

proc keep_off_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set name [[lindex $order $i] getName]
    set barred 0
    foreach pattern $::scan_no_end {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      set last [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $last]]
    }
  }
  stage_error "every flop of a chain is barred from its end"
}

# The first flop takes the source net. The chain ends in a buffer that
# drives the sink alone, so that a port keeps its own net and a block's scan
# input leaves the source net. Whatever drove a port before (ties of the
# RTL) is removed once it drives nothing.
proc connect_chain {index order source sink} {
  set block [ord::get_db_block]
  set source_port [$block findBTerm $source]
  if {$source_port ne "NULL"} {
    set source_net [$source_port getNet]
  } else {
    set source_net [$block findNet $source]
  }
  if {$source_net eq "NULL"} {
    stage_error "scan source $source not found"
  }

  set previous $source_net
  foreach inst $order {
    [$inst findITerm $::scan_data_pin] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${index}_[$inst getName]_q"]
    }
    set previous [$output getNet]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  set port [$block findBTerm $sink]
  if {$port ne "NULL"} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_dead $driver
      }
    }
  } else {
    lassign [split $sink /] inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set net [odb::dbNet_create $block "scan_chain${index}_tail"]
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm X] connect $net
}

proc remove_if_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return
      }
    } else {
      lappend inputs $net
    }
  }

  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_dead [$iterm getInst]
      }
    }
  }
}
