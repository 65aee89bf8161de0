# RESULTS
set failures 0

proc report {name passed figure expected} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure, expected $expected"
    incr ::failures
  }
}

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

proc sample {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? {, ...} : {}}])"
}

# GEOMETRY
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc touched_side {inner outer} {
  lassign [corners $inner] x0 y0 x1 y1
  lassign [corners $outer] ox0 oy0 ox1 oy1
  foreach {side touches} [list west [expr {$x0 <= $ox0}] east [expr {$x1 >= $ox1}] \
                            south [expr {$y0 <= $oy0}] north [expr {$y1 >= $oy1}]] {
    if {$touches} {
      return $side
    }
  }
  return inside
}

proc level_of {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

proc pin_shapes {bterm} {
  return [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
}

proc pin_sides {bterm} {
  set die [[ord::get_db_block] getDieArea]
  return [lsort -unique [lmap shape [pin_shapes $bterm] {touched_side $shape $die}]]
}

proc signal_ports {} {
  return [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]
}

# NETLIST
proc is_flop {inst} {
  return [regexp "^${::cell_prefix}s?e?df" [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A flop's clock is the port that its clock pin reaches back through
# buffers, inverters and clock gates.
proc clock_of {inst} {
  set driver $inst
  for {set step 0} {$step < 100 && $driver ne "NULL"} {incr step} {
    set pins [lmap pin {CLK CLK_N A} {expr {[$driver findITerm $pin] eq "NULL" ? [continue] : [$driver findITerm $pin]}}]
    if {[llength $pins] == 0 || [set net [[lindex $pins 0] getNet]] eq "NULL"} {
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
  }
  return unknown
}

# SCAN TRACE
# The loads of a net, followed through buffers and inverters, each with
# its kind and the parity of the inverters on the way: a flop's scan data
# pin (scan), a block's scan input (block), a scan output (port), another
# output port (exit) or any other pin (load).
proc net_loads {nets {inverted 0}} {
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[[$inst getMaster] isBlock]} {
        lappend loads [list [expr {[string match scan_in* $pin] ? "block" : "load"}] $iterm $inverted]
      } elseif {$pin eq $::scan_data_pin} {
        lappend loads [list scan $inst $inverted]
      } elseif {[regexp "^${::cell_prefix}(inv|clkinv|clkinvlp|bufinv)_" $master]} {
        lappend loads {*}[net_loads [output_nets $inst] [expr {!$inverted}]]
      } elseif {[regexp "^${::cell_prefix}(buf|bufbuf|clkbuf|clkdlybuf\\w*|dlygate\\w*|dlymetal\\w*)_" $master]} {
        lappend loads {*}[net_loads [output_nets $inst] $inverted]
      } else {
        lappend loads [list load $iterm $inverted]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list [expr {[string match scan_out* [$bterm getName]] ? "port" : "exit"}] $bterm $inverted]
    }
  }
  return $loads
}

# Follows chain INDEX from scan_in[INDEX] to scan_out[INDEX], through the
# block pin BLOCK_PIN if one is given. Returns its flops and a fault.
proc trace_chain {index block_pin} {
  set start [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    return [list {} "has no scan_in\[$index\]"]
  }
  set nets [list [$start getNet]]
  set flops {}
  set passed ""
  set here "scan_in\[$index\]"
  while {1} {
    set stops [lmap stop [net_loads $nets] {expr {[lindex $stop 0] in {load exit} ? [continue] : $stop}}]
    if {[llength $stops] != 1} {
      return [list $flops "has [llength $stops] scan loads after $here"]
    }
    lassign [lindex $stops 0] kind object inverted
    if {$inverted} {
      return [list $flops "is inverted after $here"]
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]" || $passed ne $block_pin} {
        return [list $flops "ends on [$object getName] after [expr {$passed eq {} ? {no block} : $passed}]"]
      }
      return [list $flops [expr {[llength $flops] == 0 ? "holds no flop" : ""}]]
    }
    if {$kind eq "block"} {
      set here "[[$object getInst] getName]/[[$object getMTerm] getName]"
      if {$here ne $block_pin || $passed ne ""} {
        return [list $flops "enters $here"]
      }
      set passed $here
      set nets [lmap iterm [[$object getInst] getITerms] {
        if {[[$iterm getMTerm] getName] ne [string map {scan_in scan_out} [[$object getMTerm] getName]] || \
            [$iterm getNet] eq "NULL"} continue
        $iterm getNet
      }]
      continue
    }
    if {[info exists ::chain_of($object)]} {
      return [list $flops "meets [$object getName] of chain $::chain_of($object)"]
    }
    if {$passed ne ""} {
      return [list $flops "has [$object getName] behind $passed"]
    }
    set ::chain_of($object) $index
    lappend flops $object
    set nets [output_nets $object]
    set here [$object getName]
  }
}

# A synchronizer's first stage is the first of two flops in series on one
# clock, whose input is constant or comes from a flop of another clock.
proc is_first_stage {inst} {
  set clock [clock_of $inst]
  set loads [lmap load [net_loads [output_nets $inst]] {expr {[lindex $load 0] in {load exit} ? $load : [continue]}}]
  lassign [lindex $loads 0] kind load
  if {[llength $loads] != 1 || $kind ne "load" || ![is_flop [$load getInst]] || \
      [[$load getMTerm] getName] ne "D" || [clock_of [$load getInst]] ne $clock} {
    return 0
  }

  # The input cone is searched no further than 2000 nets, since the input
  # of a synchronizer is a wire or a gate or two.
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  set sources {}
  while {[llength $queue] > 0 && [dict size $seen] < 2000} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net] || [set driver [driver_of $net]] eq "NULL"} {
      continue
    }
    dict set seen $net 1
    if {[is_flop $driver]} {
      lappend sources [clock_of $driver]
    } elseif {[string match "${::cell_prefix}conb*" [[$driver getMaster] getName]]} {
      lappend sources constant
    } else {
      lappend queue {*}[lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    }
  }
  set sources [lsort -unique $sources]
  set crossing [lmap source $sources {expr {$source in [list $clock constant] ? [continue] : $source}}]
  return [expr {$sources eq "constant" || [llength $crossing] > 0}]
}

# SHARED CHECKS
# CHAINS holds each chain's index and the block pin that it passes.
proc scan_checks {chains} {
  set faults {}
  set sizes {}
  set ends {}
  foreach {index block_pin} $chains {
    lassign [trace_chain $index $block_pin] flops fault
    set ::chain_flops($index) $flops
    lappend sizes [llength $flops]
    if {$fault ne ""} {
      lappend faults "chain $index $fault"
    } elseif {[llength $flops] > 0 && [is_first_stage [lindex $flops end]]} {
      lappend ends "chain $index on [[lindex $flops end] getName]"
    }
  }
  report scan_chains [expr {[llength $faults] == 0}] "[llength $sizes] chains of [join $sizes /] flops[sample $faults]" \
    "each from scan_in\[i\] to scan_out\[i\] through scan data pins"

  set flops 0
  set plain {}
  set outside {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    incr flops
    if {[$inst findITerm $::scan_data_pin] eq "NULL"} {
      lappend plain [$inst getName]
    } elseif {![info exists ::chain_of($inst)]} {
      lappend outside [$inst getName]
    }
  }
  report scan_cover [expr {$flops > 0 && [llength $plain] + [llength $outside] == 0}] \
    "$flops flops, [llength $plain] plain[sample $plain], [llength $outside] outside the chains[sample $outside]" \
    "every flop a scan flop in exactly one chain"

  report scan_ends [expr {[llength $faults] + [llength $ends] == 0}] \
    "[expr {[llength $sizes] - [llength $faults]}] whole chains, [llength $ends] end on a synchronizer's first stage[sample $ends]" \
    "no chain ending on one"
}

proc routing_check {highest} {
  lassign $::routing_layers lowest top
  lassign $::clock_layers clock_lowest clock_top
  report routing_layers [expr {$lowest eq "met1" && $top eq $highest && [level_of $clock_lowest] >= [level_of met1] && \
      [level_of $clock_top] <= [level_of $highest]}] \
    "signal [join $::routing_layers -], clock [join $::clock_layers -]" "signal met1-$highest, clock within it"
}

# CLUSTER
proc emu_cluster_checks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $area / $core_area}]
  report utilization [expr {abs($utilization - 58.0) <= 3.0}] \
    [format "%.1f%%, %.0f um2 of cells and taps in %.0f um2 of core" $utilization $area $core_area] "58 +/- 3%"

  set off [lmap bterm [signal_ports] {
    if {[pin_sides $bterm] eq $::pin_edge} continue
    string cat [$bterm getName] " " [pin_sides $bterm]
  }]
  report pin_edge [expr {[llength [signal_ports]] > 0 && [llength $off] == 0}] \
    "[llength [signal_ports]] signal pins, [llength $off] off the $::pin_edge edge[sample $off]" "all on the $::pin_edge edge"

  set supplies {}
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
      lappend layers {*}[lmap shape [pin_shapes $bterm] {[$shape getTechLayer] getName}]
    }
  }
  report supply_pins [expr {$::power_net in $supplies && $::ground_net in $supplies && [lsort -unique $layers] eq "met4"}] \
    "[join [lsort $supplies] { and }] on [join [lsort -unique $layers] {, }]" "$::power_net and $::ground_net on met4 only"

  # LAYERS
  # Signal pins and every wire, regular or special, with a via counted by
  # its upper layer.
  set used {}
  foreach bterm [signal_ports] {
    foreach shape [pin_shapes $bterm] {
      dict lappend used [[$shape getTechLayer] getName] "pin [$bterm getName]"
    }
  }
  set decoder [odb::dbWireDecoder]
  set routed 0
  foreach net [$block getNets] {
    set layers {}
    if {[$net getWire] ne "NULL"} {
      incr routed
      $decoder begin [$net getWire]
      while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
          lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
          lappend layers [[$decoder getVia] getTopLayer]
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
          lappend layers [$decoder getLayer]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend layers [$shape getTechLayer]
        } elseif {[$shape getTechVia] ne "NULL"} {
          lappend layers [[$shape getTechVia] getTopLayer]
        } else {
          lappend layers [[$shape getBlockVia] getTopLayer]
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      dict lappend used [$layer getName] "net [$net getName]"
    }
  }
  set above [lmap name [dict keys $used] {
    expr {[level_of $name] > [level_of met4] ? "$name ([join [lrange [dict get $used $name] 0 2] {, }])" : [continue]}
  }]
  report layers [expr {[dict size $used] > 0 && [llength $above] == 0}] \
    "pins and wires on [join [lsort [dict keys $used]] {, }], $routed nets routed[sample $above]" "nothing above met4"

  routing_check met4
  scan_checks {0 {} 1 {} 2 {} 3 {}}
}

# TOP
proc emu_top_checks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {[$die xMin] + [$die xMax]}]
  set equator [expr {[$die yMin] + [$die yMax]}]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  report aspect [expr {$aspect <= 1.3}] [format "%.2f x %.2f um, %.3f" $width $height $aspect] "at most 1.3"

  # MACROS
  # Every macro turns its pin edge to the hub on the die's vertical centre
  # line. DEF writes R0, MX, MY, R180, R90 and MXR90 as N, FS, FN, S, W and
  # FW.
  # A level's settings may give the SRAM turns by side and row (sram_turns)
  # and the cluster turns by index (cluster_orientations), as the compact
  # derivative does: its south row faces the south edge, and its south
  # clusters have their request pins at their south ends.
  set orient [dict create u_cluster0 R0 u_cluster1 MX u_cluster2 MY u_cluster3 R180]
  if {[info exists ::cluster_orientations]} {
    set orient [dict create]
    foreach {index turn} $::cluster_orientations {
      dict set orient u_cluster$index $turn
    }
  }
  if {![info exists ::sram_turns]} {
    set ::sram_turns {west,north MXR90 east,north R90 west,south MXR90 east,south R90}
  }
  foreach kind {sram dout1 cluster pins} {
    set count($kind) 0
    set wrong($kind) {}
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set west [expr {[$box xMin] + [$box xMax] < $middle}]
    switch [[$inst getMaster] getName] $::sram_cell {
      set kinds {sram dout1 dout1*}
      set row [expr {[$box yMin] + [$box yMax] < $equator ? "south" : "north"}]
      set expected [dict get $::sram_turns [expr {$west ? "west" : "east"}],$row]
    } $::cluster_cell {
      set kinds {cluster pins *}
      set expected [expr {[dict exists $orient [$inst getName]] ? [dict get $orient [$inst getName]] : "none"}]
    } default continue
    lassign $kinds kind pin_kind pattern
    incr count($kind)
    if {[$inst getOrient] ne $expected} {
      lappend wrong($kind) "[$inst getName] [$inst getOrient]"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [string match $pattern [$mterm getName]] && \
          [touched_side [$iterm getBBox] $box] ne [expr {$west ? "east" : "west"}]} {
        lappend wrong($pin_kind) "[$inst getName]/[$mterm getName]"
      }
    }
  }
  report sram_orient [expr {$count(sram) == 8 && [llength $wrong(sram)] == 0}] \
    "$count(sram) SRAMs, [llength $wrong(sram)] turned wrong[sample $wrong(sram)]" \
    "8, [join [lmap {key turn} $::sram_turns {string cat $turn " " [string map {, " "} $key]}] {, }]"
  report sram_dout1 [expr {$count(sram) == 8 && [llength $wrong(dout1)] == 0}] \
    "[llength $wrong(dout1)] dout1 pins off the edge facing the hub[sample $wrong(dout1)]" "none"
  report cluster_orient [expr {$count(cluster) == 4 && [llength $wrong(cluster)] == 0}] \
    "$count(cluster) clusters, [llength $wrong(cluster)] turned wrong[sample $wrong(cluster)]" \
    [join [lmap {name turn} $orient {string cat $name " " $turn}] ", "]
  report cluster_pins [expr {$count(cluster) == 4 && [llength $wrong(pins)] == 0}] \
    "[llength $wrong(pins)] cluster pins off the edge facing the hub[sample $wrong(pins)]" "none"

  # PORTS
  set edges {clk north rst_n north seq_* north dma_* south pclk west presetn west apb_* west scan_* west}
  set off {}
  foreach bterm [signal_ports] {
    set expected none
    foreach {pattern edge} $edges {
      if {[string match $pattern [$bterm getName]]} {
        set expected $edge
        break
      }
    }
    if {[pin_sides $bterm] ne $expected} {
      lappend off "[$bterm getName] [pin_sides $bterm]"
    }
  }
  report top_pins [expr {[llength [signal_ports]] > 0 && [llength $off] == 0}] \
    "[llength [signal_ports]] signal pins, [llength $off] on a wrong edge[sample $off]" \
    [join [lmap {pattern edge} $edges {string cat $pattern " " $edge}] ", "]

  # KEEP-OUTS
  lassign [lmap halo $::macro_halo {expr {round($halo * [$block getDbUnitsPerMicron])}}] halo_x halo_y
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $inst {*}[corners [$inst getBBox]]]
    } else {
      lappend cells [list $inst {*}[corners [$inst getBBox]]]
    }
  }
  set inside {}
  foreach cell $cells {
    lassign $cell inst x0 y0 x1 y1
    foreach macro $macros {
      lassign $macro macro_inst mx0 my0 mx1 my1
      if {$x0 < $mx1 + $halo_x && $x1 > $mx0 - $halo_x && $y0 < $my1 + $halo_y && $y1 > $my0 - $halo_y} {
        lappend inside "[$inst getName] at [$macro_inst getName]"
      }
    }
  }
  report keepout [expr {[llength $macros] > 0 && [llength $inside] == 0}] \
    "[llength $cells] cells, [llength $inside] on a macro or in its halo[sample $inside]" \
    "none within [join $::macro_halo { x }] um of a macro"

  # CHANNELS
  # A plain channel is the gap between a cluster and the nearest macro or
  # die edge on a side other than its pin edge, with no logic cell in it.
  set plain {}
  set gaps 0
  foreach cluster $macros {
    lassign $cluster inst cx0 cy0 cx1 cy1
    if {[[$inst getMaster] getName] ne $::cluster_cell} {
      continue
    }
    lassign [corners $die] west south east north
    foreach macro $macros {
      lassign $macro other mx0 my0 mx1 my1
      if {$my0 < $cy1 && $my1 > $cy0} {
        set west [expr {$mx1 <= $cx0 ? max($west, $mx1) : $west}]
        set east [expr {$mx0 >= $cx1 ? min($east, $mx0) : $east}]
      }
      if {$mx0 < $cx1 && $mx1 > $cx0} {
        set south [expr {$my1 <= $cy0 ? max($south, $my1) : $south}]
        set north [expr {$my0 >= $cy1 ? min($north, $my0) : $north}]
      }
    }
    set regions [list west [list $west $cy0 $cx0 $cy1] east [list $cx1 $cy0 $east $cy1] \
      south [list $cx0 $south $cx1 $cy0] north [list $cx0 $cy1 $cx1 $north]]
    dict unset regions [expr {$cx0 + $cx1 < $middle ? "east" : "west"}]
    dict for {side region} $regions {
      lassign $region rx0 ry0 rx1 ry1
      set logic 0
      foreach cell $cells {
        lassign $cell cell_inst x0 y0 x1 y1
        if {$x0 + $x1 > 2 * $rx0 && $x0 + $x1 < 2 * $rx1 && $y0 + $y1 > 2 * $ry0 && $y0 + $y1 < 2 * $ry1 && \
            [[$cell_inst getMaster] getType] eq "CORE"} {
          incr logic
        }
      }
      incr gaps
      if {$logic == 0} {
        lappend plain [list [um [expr {$side in {west east} ? $rx1 - $rx0 : $ry1 - $ry0}]] "[$inst getName] $side"]
      }
    }
  }
  set plain [lsort -real -decreasing -index 0 $plain]
  set wide [lmap channel $plain {expr {[lindex $channel 0] > 100.0 ? $channel : [continue]}}]
  report channels [expr {[llength $plain] > 0 && [llength $wide] == 0}] \
    "[llength $plain] of $gaps gaps plain, widest [join [lindex $plain 0] { um at }], [llength $wide] over 100 um" \
    "at most 100 um"

  routing_check met5

  # SCAN
  set chains {}
  for {set index 0} {$index < 17} {incr index} {
    lappend chains $index [expr {$index < 16 ? "u_cluster[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]" : ""}]
  }
  scan_checks $chains
  set mixed {}
  foreach {index block_pin} $chains {
    set clocks [lsort -unique [lmap inst $::chain_flops($index) {clock_of $inst}]]
    if {$clocks ne [expr {$index < 16 ? "clk" : "pclk"}]} {
      lappend mixed "chain $index on [expr {$clocks eq {} ? {no clock} : [join $clocks +]}]"
    }
  }
  report scan_domains [expr {[llength $mixed] == 0}] "[llength $mixed] chains off their clock[sample $mixed]" \
    "chains 0 to 15 on clk alone, chain 16 on pclk alone"
}

# MAIN
if {[catch {
  set level $::env(EMU_LEVEL)
  if {[info exists ::env(NUM_THREADS)]} {
    set_thread_count $::env(NUM_THREADS)
  }
  set database $::env(EMU_CHECK_DB)
  set macro_lefs [expr {[info exists ::env(EMU_MACRO_LEFS)] ? $::env(EMU_MACRO_LEFS) : ""}]
  source flow/lib/platform.tcl
  source flow/lib/settings.tcl
  source flow/$level/setup.tcl
  if {[info exists ::env(EMU_SETTINGS)] && $::env(EMU_SETTINGS) ne ""} {
    eval $::env(EMU_SETTINGS)
  }
  foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs [list $database]] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_def $database
  }
} message]} {
  give_up "inputs: $message"
}

if {[catch {${level}_checks} message]} {
  give_up "run: $::errorInfo"
}
puts "$level: [expr {$failures ? "$failures checks failed" : "every check passed"}] on $database"
exit [expr {$failures > 0}]
