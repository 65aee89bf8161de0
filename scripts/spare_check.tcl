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

proc um {value} {
  return [expr {$value / double($::units)}]
}

# CELL KINDS
# Names of the kit's cells without the prefix. A walk through the netlist
# passes clock gates by their CLK pin and buffers and inverters by their A
# pin. Repeaters are recognized by their kit cell and not by instance name,
# because the repairs name their buffers freely and synthesized inverters
# also land on scan paths.
set spare_mix {
  conb_1 1 inv_4 1 nand2_4 1 nor2_4 1 buf_4 1 inv_2 2 nand2_1 2 nor2_1 2
  a21oi_1 1 o21ai_1 2 a22oi_1 2 o22ai_1 1 xor2_1 1 mux2_1 2 sdfrtp_1 2
}
set buffer_cells {(buf|bufbuf|clkbuf|clkdlybuf[0-9a-z]*|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+}
set inverter_cells {(inv|clkinv|clkinvlp|bufinv)_[0-9]+}
set clock_gate_cells {s?dlclkp_[0-9]+}
set free_pins {CLK RESET_B SCD SCE}

proc base_name {master} {
  return [string range [$master getName] [string length $::cell_prefix] end]
}

proc is_kind {cell args} {
  return [regexp "^(?:[join $args |])\$" $cell]
}

proc level_of {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

# NETLIST
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A buffer or inverter that the walks may pass: a kit cell of one of the
# KINDS with a single input A, outside the spare groups and blocks.
proc repeater_input {inst kinds} {
  set master [$inst getMaster]
  if {[info exists ::spare($inst)] || [$master isBlock] || ![is_kind [base_name $master] {*}$kinds]} {
    return NULL
  }
  set inputs [lmap mterm [$master getMTerms] {
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
  }]
  return [expr {$inputs eq "A" ? [$inst findITerm A] : "NULL"}]
}

# Follows a pin back through cells of the KINDS, patterns of cell names.
# Returns the kind of the source (port, pin or none), the port's name, the
# pin or the reason, and whether it passed an odd number of inverters.
proc source_of {iterm kinds} {
  set inverted 0
  set net [$iterm getNet]
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      return [list none open $inverted]
    }
    set found [drivers $net]
    if {[llength $found] != 1} {
      return [list none "[llength $found] drivers on [$net getName]" $inverted]
    }
    lassign [lindex $found 0] kind driver
    if {$kind eq "port"} {
      return [list port [$driver getName] $inverted]
    }
    set inst [$driver getInst]
    set cell [base_name [$inst getMaster]]
    if {[info exists ::spare($inst)] || ![is_kind $cell {*}$kinds]} {
      return [list pin $driver $inverted]
    }
    if {[is_kind $cell $::inverter_cells]} {
      set inverted [expr {!$inverted}]
    }
    set input [expr {[is_kind $cell $::clock_gate_cells] ? [$inst findITerm CLK] : [repeater_input $inst $kinds]}]
    if {$input eq "NULL"} {
      return [list none "no single input on [$inst getName]" $inverted]
    }
    set net [$input getNet]
  }
  return [list none loop $inverted]
}

# The end loads of a net, followed forward through buffers and inverters,
# each as {kind object inverted}. Antenna diodes are no loads, and a
# repeater whose output is open is a load itself.
proc loads_of {net {inverted 0} {depth 0}} {
  if {$depth > 200} {
    return [list [list none "loop at [$net getName]" $inverted]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set input [repeater_input $inst [list $::buffer_cells $::inverter_cells]]
    if {$input eq $iterm && [output_net $inst] ne "NULL"} {
      set flip [is_kind [base_name [$inst getMaster]] $::inverter_cells]
      lappend loads {*}[loads_of [output_net $inst] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
    } else {
      lappend loads [list pin $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm $inverted]
  }
  return $loads
}

# A scan end is a flop's scan data pin, a block's scan input or a scan
# output port, reached with the polarity of its source.
proc is_scan_end {load} {
  lassign $load kind object
  if {$kind eq "port"} {
    return [string match scan_out* [$object getName]]
  }
  if {$kind ne "pin"} {
    return 0
  }
  set master [[$object getInst] getMaster]
  set pin [[$object getMTerm] getName]
  return [expr {($pin eq $::scan_data_pin && [$master isSequential]) || ([$master isBlock] && [string match scan_in* $pin])}]
}

proc is_scan_load {load} {
  return [expr {[is_scan_end $load] && ![lindex $load 2]}]
}

proc load_name {load} {
  lassign $load kind object inverted
  set name [switch $kind {
    port {string cat "port " [$object getName]}
    pin {pin_name $object}
    default {set object}
  }]
  return [expr {$inverted && [is_scan_end $load] ? "$name inverted" : $name}]
}

# GEOMETRY
# A pin's shapes in the block, each as {layer x0 y0 x1 y1}.
proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

set decoder [odb::dbWireDecoder]

# A wire's routing layers, its via count, and its landings: the points
# where a via meets its lower layer and where a path on met1 or above
# turns, each as {layer x y}.
proc wire_summary {wire} {
  set decoder $::decoder
  $decoder begin $wire
  set layers {}
  set vias 0
  set landings {}
  set layer ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set via NULL
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    }
    if {$via ne "NULL"} {
      incr vias
      lappend landings [list [[$via getBottomLayer] getName] {*}[lrange [$decoder getPoint] 0 1]]
      set layer [[$via getTopLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      lappend layers $layer
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] && \
              [level_of $layer] >= [level_of met1]} {
      lappend landings [list $layer {*}[lrange [$decoder getPoint] 0 1]]
    }
  }
  return [list [lsort -unique $layers] $vias $landings]
}

proc reaches {landings shapes} {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    foreach landing $landings {
      lassign $landing landing_layer x y
      if {$landing_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
  }
  return 0
}

# INPUTS
proc read_layout {database lefs} {
  foreach lef $lefs {
    read_lef $lef
  }
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_def $database
  }
}

if {[catch {
  if {[info exists ::env(NUM_THREADS)]} {
    set_thread_count $::env(NUM_THREADS)
  }
  source flow/lib/platform.tcl
  source flow/lib/settings.tcl
  set database $::env(EMU_CHECK_DB)
  set start_database $::env(EMU_SPARE_START)
  set places_file $::env(EMU_SPARE_PLACES)
  set reach $::env(EMU_SPARE_REACH)
  set leave_out $::env(EMU_SPARE_LEAVE_OUT)
  set macro_lefs [expr {[info exists ::env(EMU_MACRO_LEFS)] ? $::env(EMU_MACRO_LEFS) : ""}]
  set regions [expr {[info exists ::env(EMU_SPARE_REGIONS)] ? $::env(EMU_SPARE_REGIONS) : ""}]
  set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
  foreach file [concat $lefs [list $database $start_database $places_file]] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  if {![string is double -strict $reach] || $reach <= 0} {
    error "EMU_SPARE_REACH is not a distance: $reach"
  }
  if {[catch {regexp -- $leave_out ""} message]} {
    error "EMU_SPARE_LEAVE_OUT: $message"
  }
  if {[llength $regions] % 5 != 0} {
    error "EMU_SPARE_REGIONS holds [llength $regions] words, not name x0 y0 x1 y1 for each region"
  }
  foreach {name x0 y0 x1 y1} $regions {
    foreach value [list $x0 $y0 $x1 $y1] {
      if {![string is double -strict $value]} {
        error "region $name has $value for a corner"
      }
    }
  }

  # Groups
  source $places_file
  if {![info exists spare_group_places] || [llength $spare_group_places] == 0} {
    error "no groups in $places_file"
  }
  set groups {}
  foreach place $spare_group_places {
    if {[llength $place] != 3} {
      error "cannot read the place {$place} of $places_file"
    }
    lappend groups [lindex $place 0]
  }
  if {[llength [lsort -unique $groups]] != [llength $groups]} {
    error "$places_file names a group twice"
  }

  # Start
  # The floorplan stage's database is read first and dropped, since one
  # session holds one design.
  read_layout $start_database $lefs
  foreach {cell count} $spare_mix {
    if {[[ord::get_db] findMaster $cell_prefix$cell] eq "NULL"} {
      error "unknown cell $cell_prefix$cell"
    }
  }
  set start {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\.u_[a-z0-9_]+$} [$inst getName] -> prefix] && $prefix in $groups} {
      dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  if {[dict size $start] == 0} {
    error "no spare cell in $start_database"
  }
  ord::clear

  read_layout $database $lefs
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
} message]} {
  give_up "inputs: $message"
}

# GROUPS
foreach group $groups {
  set members($group) {}
}
set strays {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_[a-z0-9_]+$} [$inst getName] -> prefix] && $prefix in $groups} {
    lappend members($prefix) $inst
    set spare($inst) $prefix
  } elseif {[string match *.u_group.u_* [$inst getName]]} {
    lappend strays [$inst getName]
  }
}
set present [llength [lmap group $groups {expr {[llength $members($group)] > 0 ? $group : [continue]}}]]
if {$present == 0} {
  give_up "count: none of the [llength $groups] groups of $places_file is in $database"
}

if {[catch {
  # COUNT
  set totals {}
  set area 0.0
  set wrong {}
  set expected [lsort -stride 2 $spare_mix]
  foreach group $groups {
    set mix {}
    foreach inst $members($group) {
      set master [$inst getMaster]
      dict incr mix [base_name $master]
      dict incr totals [base_name $master]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[llength $members($group)] == 0} {
      lappend wrong "$group absent"
    } elseif {[lsort -stride 2 $mix] ne $expected} {
      set off {}
      foreach cell [lsort -unique [concat [dict keys $mix] [dict keys $expected]]] {
        set have [expr {[dict exists $mix $cell] ? [dict get $mix $cell] : 0}]
        set want [expr {[dict exists $expected $cell] ? [dict get $expected $cell] : 0}]
        if {$have != $want} {
          lappend off "$cell $have of $want"
        }
      }
      lappend wrong "$group [join $off {, }]"
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $totals]]
  report count [expr {[llength $wrong] + [llength $strays] == 0}] \
    [format "%d of %d groups, %d cells (%s), %.1f um2, %d groups absent or with a wrong mix%s, %d other *.u_group.u_* cells%s" \
      $present [llength $groups] $cells [join [lmap {cell count} [lsort -stride 2 $totals] {string cat $cell " " $count}] {, }] \
      $area [llength $wrong] [sample $wrong] [llength $strays] [sample $strays]] \
    "every group with [join [lmap {cell count} $spare_mix {string cat $count " " $cell}] {, }]"

  # REACH
  # A group's centre is that of its cells' bounding box.
  set centres {}
  foreach group $groups {
    if {[llength $members($group)] == 0} {
      continue
    }
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $members($group) {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set skipped [concat $fill_cells $decap_cells [list $tap_cell $endcap_cell $diode_cell $tie_cell]]
  set limit [expr {$reach * $units}]
  set logic 0
  set far {}
  set largest {-1 {} {}}
  foreach {name x0 y0 x1 y1} [concat $regions {other -Inf -Inf Inf Inf}] {
    set region_largest($name) {-1 {} 0}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $skipped || \
        [info exists spare($inst)] || [regexp -- $leave_out [$inst getName]]} {
      continue
    }
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach centre $centres {
      lassign $centre group group_x group_y
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $limit} {
      lappend far [format "%s %.1f um" [$inst getName] [um $nearest]]
    }
    if {$nearest > [lindex $largest 0]} {
      set largest [list $nearest [$inst getName] $nearest_group]
    }
    foreach {name x0 y0 x1 y1} [concat $regions {other -Inf -Inf Inf Inf}] {
      if {$x >= $x0 * $units && $x < $x1 * $units && $y >= $y0 * $units && $y < $y1 * $units} {
        lassign $region_largest($name) region_distance region_cell region_count
        incr region_count
        if {$nearest > $region_distance} {
          set region_distance $nearest
          set region_cell [$inst getName]
        }
        set region_largest($name) [list $region_distance $region_cell $region_count]
        break
      }
    }
  }
  set by_region {}
  if {[llength $regions] > 0} {
    foreach {name x0 y0 x1 y1} [concat $regions {other -Inf -Inf Inf Inf}] {
      lassign $region_largest($name) region_distance region_cell region_count
      lappend by_region [expr {$region_count == 0 ? "$name no cells" : \
        [format "%s %.1f um (%s, %d cells)" $name [um $region_distance] $region_cell $region_count]}]
    }
    set by_region "; largest by region: [join $by_region {, }]"
  }
  lassign $largest distance cell group
  report reach [expr {$logic > 0 && [llength $centres] > 0 && [llength $far] == 0}] \
    [format "%d logic cells, largest %.1f um (%s to %s), %d beyond %s um%s%s" $logic [um $distance] $cell $group \
      [llength $far] $reach [sample $far] $by_region] \
    "every logic cell within $reach um of a group's centre"

  # TIES
  # Every tied input is on a net of its own group's tie cell. Each tie net
  # is kept from the repairs and must carry wire on met1 or above, and a via
  # or a met1 point must land on every pin of the net, the tie's own
  # included. The router's wires hold no pin connections, so the pins are
  # matched by their shapes.
  set tied 0
  set off_tie {}
  set tie_nets {}
  foreach group $groups {
    set ties [lmap inst $members($group) {expr {[[$inst getMaster] getName] eq $tie_cell ? $inst : [continue]}}]
    if {[llength $members($group)] == 0} {
      continue
    }
    if {[llength $ties] != 1} {
      lappend off_tie "$group has [llength $ties] tie cells"
      continue
    }
    foreach iterm [[lindex $ties 0] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [$iterm getNet] $group
      }
    }
    foreach inst $members($group) {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $free_pins} {
          continue
        }
        incr tied
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend off_tie "[pin_name $iterm] open"
          continue
        }
        set found [drivers $net]
        lassign [lindex $found 0] kind driver
        if {[llength $found] != 1 || $kind ne "pin" || [$driver getInst] ne [lindex $ties 0]} {
          lappend off_tie "[pin_name $iterm] on [$net getName]"
        }
      }
    }
  }
  set foreign {}
  set open {}
  set unrouted {}
  set low {}
  set pins 0
  set landed 0
  set missed {}
  dict for {net group} $tie_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {!([info exists spare($inst)] && $spare($inst) eq $group) && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend foreign "[$net getName] to [pin_name $iterm]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend foreign "[$net getName] to port [$bterm getName]"
    }
    if {![$net isDoNotTouch]} {
      lappend open [$net getName]
    }
    set signal_pins [lmap iterm [$net getITerms] {
      expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $iterm}
    }]
    if {[llength $signal_pins] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    lassign [wire_summary [$net getWire]] layers vias landings
    set upper [lmap layer $layers {expr {[level_of $layer] >= [level_of met1] ? $layer : [continue]}}]
    if {[llength $upper] == 0 || $vias == 0} {
      lappend low "[$net getName] on [join $layers +] with $vias vias"
    }
    foreach iterm $signal_pins {
      incr pins
      if {[reaches $landings [pin_shapes $iterm]]} {
        incr landed
      } else {
        lappend missed [pin_name $iterm]
      }
    }
  }
  report ties [expr {$tied > 0 && [dict size $tie_nets] > 0 && \
      [llength $off_tie] + [llength $foreign] + [llength $open] + [llength $unrouted] + [llength $low] + \
      [llength $missed] == 0}] \
    "$tied tied inputs, [llength $off_tie] off their group's tie[sample $off_tie]; [dict size $tie_nets] tie nets,\
 [llength $foreign] loads of other cells[sample $foreign], [llength $open] not dont_touch[sample $open],\
 [llength $unrouted] unrouted[sample $unrouted],\
 [llength $low] without met1 wire and vias[sample $low]; $landed of $pins pins met by the wire[sample $missed]" \
    "every input on its own tie, tie nets dont_touch and routed on met1 or above to every pin"

  # OUTPUTS
  # A spare flop's Q may feed the next scan data pin, a block's scan input
  # or a scan output port, through buffers and inverters that the layout
  # inserted. A repeater on that path that also drives logic fails, as does
  # every other output that is not open.
  set outputs 0
  set loaded {}
  set scan_loads [dict create]
  foreach group $groups {
    foreach inst $members($group) {
      if {[[$inst getMaster] getName] eq $tie_cell} {
        continue
      }
      set flop [[$inst getMaster] isSequential]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
        set loads [loads_of [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "Q_N"}]]
        if {$flop} {
          set scan [lmap load $loads {expr {[is_scan_load $load] ? $load : [continue]}}]
          dict set scan_loads $inst [llength $scan]
          set loads [lmap load $loads {expr {[is_scan_load $load] ? [continue] : $load}}]
        }
        foreach load $loads {
          lappend loaded "[pin_name $iterm] to [load_name $load]"
        }
      }
    }
  }
  report outputs [expr {$outputs > 0 && [llength $loaded] == 0}] \
    "$outputs outputs, [llength $loaded] loads other than scan pins[sample $loaded]" \
    "none but the flops' scan successors"

  # PLACES
  # Every spare cell but the flops is also kept from the repairs.
  set compared 0
  set moved {}
  set turned {}
  set swapped {}
  set missing {}
  set loose {}
  set open {}
  dict for {name entry} $start {
    lassign $entry master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    incr compared
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      lappend moved [format "%s by %.2f, %.2f um" $name [um [expr {$now_x - $x}]] [um [expr {$now_y - $y}]]]
    }
    if {[$inst getOrient] ne $orient} {
      lappend turned "$name $orient to [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend swapped "$name [string map [list $cell_prefix {}] "$master to [[$inst getMaster] getName]"]"
    }
  }
  set added [lmap inst [array names spare] {expr {[dict exists $start [$inst getName]] ? [continue] : [$inst getName]}}]
  foreach inst [array names spare] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      lappend open [$inst getName]
    }
  }
  report places [expr {$compared > 0 && [llength $moved] + [llength $turned] + [llength $swapped] + \
      [llength $missing] + [llength $added] + [llength $loose] + [llength $open] == 0}] \
    "$compared of [dict size $start] floorplan cells compared, [llength $missing] missing[sample $missing],\
 [llength $added] new[sample $added], [llength $moved] moved[sample $moved], [llength $turned] turned[sample $turned],\
 [llength $swapped] of another cell[sample $swapped], [llength $loose] not FIRM[sample $loose],\
 [llength $open] gates not dont_touch[sample $open]" \
    "every spare cell FIRM with the place, turn and cell of the floorplan, every gate dont_touch"

  # FLOPS
  # Groups whose names hold apb are clocked by pclk, the others by clk.
  set flops 0
  set clocks {}
  set off_clock {}
  set off_chain {}
  set no_successor {}
  set off_enable {}
  set no_reset {}
  foreach group $groups {
    set expected_clock [expr {[string match *apb* $group] ? "pclk" : "clk"}]
    foreach inst $members($group) {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      incr flops
      set pins [dict create]
      foreach pin [list CLK $scan_data_pin $scan_enable_pin RESET_B] {
        dict set pins $pin [$inst findITerm $pin]
      }
      set absent [dict keys [dict filter $pins value NULL]]
      if {[llength $absent] > 0} {
        lappend off_chain "[$inst getName] has no [join $absent +]"
        continue
      }

      lassign [source_of [dict get $pins CLK] [list $buffer_cells $inverter_cells $clock_gate_cells]] kind source
      set clock [expr {$kind eq "port" ? $source : "none"}]
      dict incr clocks $clock
      if {$clock ne $expected_clock} {
        lappend off_clock "[$inst getName] on [expr {$kind eq {pin} ? [pin_name $source] : $source}]"
      }

      # The source's polarity must reach the scan data pin, so a Q needs an
      # even number of inverters on the way and a Q_N an odd one.
      lassign [source_of [dict get $pins $scan_data_pin] [list $buffer_cells $inverter_cells]] kind source inverted
      set on_chain 0
      if {$kind eq "port"} {
        set on_chain [expr {!$inverted && [string match scan_in* $source]}]
      } elseif {$kind eq "pin"} {
        set master [[$source getInst] getMaster]
        set pin [[$source getMTerm] getName]
        set on_chain [expr {([$master isSequential] && (($pin eq "Q" && !$inverted) || ($pin eq "Q_N" && $inverted))) || \
          ([$master isBlock] && [string match scan_out* $pin] && !$inverted)}]
      }
      if {!$on_chain} {
        lappend off_chain "[$inst getName] from [expr {$kind eq {pin} ? [pin_name $source] : $source}][expr {$inverted ? { inverted} : {}}]"
      }
      set successors [expr {[dict exists $scan_loads $inst] ? [dict get $scan_loads $inst] : 0}]
      if {$successors != 1} {
        lappend no_successor "[$inst getName] $successors"
      }

      lassign [source_of [dict get $pins $scan_enable_pin] [list $buffer_cells $inverter_cells]] kind source inverted
      if {$kind ne "port" || $source ne $scan_enable || $inverted} {
        lappend off_enable "[$inst getName] from [expr {$kind eq {pin} ? [pin_name $source] : $source}]"
      }

      set reset [[dict get $pins RESET_B] getNet]
      set found [expr {$reset eq "NULL" ? {} : [drivers $reset]}]
      lassign [lindex $found 0] kind driver
      if {[llength $found] != 1 || ($kind eq "pin" && ([info exists spare([$driver getInst])] || \
          [[[$driver getInst] getMaster] getName] eq $tie_cell))} {
        lappend no_reset [$inst getName]
      }
    }
  }
  report flops [expr {$flops > 0 && [llength $off_clock] + [llength $off_chain] + [llength $no_successor] + \
      [llength $off_enable] + [llength $no_reset] == 0}] \
    "$flops flops, clocks [join [lmap {clock count} $clocks {string cat $clock " " $count}] {, }];\
 [llength $off_clock] off their clock tree[sample $off_clock], [llength $off_chain] with no scan source[sample $off_chain],\
 [llength $no_successor] without exactly one scan successor[sample $no_successor],\
 [llength $off_enable] off $scan_enable[sample $off_enable], [llength $no_reset] with no reset driver[sample $no_reset]" \
    "every flop on the clk (pclk in apb groups) tree, in a chain and on $scan_enable"
} message]} {
  give_up "run: $::errorInfo"
}

puts "spare check: [expr {$failures ? "$failures items failed" : "every item passed"}] on $database"
exit [expr {$failures > 0}]
