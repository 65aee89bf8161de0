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

# PLAN
# Every figure that the check holds the layout to is read from the tables
# of the bus plan. A table whose first column is headed Bus gives figures
# by bus, and the columns are found by their headings, so one bus may have
# figures in several tables.
proc read_tables {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set tables {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set border [lindex $lines $i]
    if {![regexp {^=+( +=+)+\s*$} $border]} {
      continue
    }
    set columns {}
    foreach span [regexp -all -inline -indices {=+} $border] {
      lappend columns [lindex $span 0]
    }
    set rows {}
    set borders 1
    for {incr i} {$i < $count && $borders < 3} {incr i} {
      set line [lindex $lines $i]
      if {[string trim $line] eq ""} {
        continue
      }
      if {[regexp {^=+( +=+)+\s*$} $line]} {
        incr borders
        continue
      }
      set cells {}
      for {set c 0} {$c < [llength $columns]} {incr c} {
        set first [lindex $columns $c]
        set last [expr {$c + 1 < [llength $columns] ? [lindex $columns [expr {$c + 1}]] - 1 : "end"}]
        lappend cells [string trim [string range $line $first $last]]
      }
      if {[lindex $cells 0] eq "" && [llength $rows] > 0} {
        set previous [lindex $rows end]
        set merged {}
        foreach old $previous new $cells {
          lappend merged [string trim "$old $new"]
        }
        lset rows end $merged
      } else {
        lappend rows $cells
      }
    }
    incr i -1
    lappend tables $rows
  }
  return $tables
}

proc read_plan {path} {
  set plan [dict create]
  set limits [dict create]
  set stray {}
  foreach table [read_tables $path] {
    set header [lindex $table 0]
    switch [lindex $header 0] {
      Bus {
        foreach row [lrange $table 1 end] {
          foreach heading [lrange $header 1 end] cell [lrange $row 1 end] {
            dict set plan [lindex $row 0] $heading $cell
          }
        }
      }
      Rule {
        foreach row [lrange $table 1 end] {
          dict set limits [lindex $row 0] [lindex [lindex $row 1] 0]
        }
      }
      {Read pins} {
        foreach row [lrange $table 1 end] {
          lappend stray [lindex $row 0] [lindex $row 1] [lindex $row 2]
        }
      }
    }
  }
  return [list $plan $limits $stray]
}

# A list of instance patterns such as "u_bank0.*, u_bank2.*".
proc matches_any {patterns name} {
  foreach pattern [split $patterns ,] {
    if {[string match [string trim $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# Pin lists such as "csb1, addr1[6:2]" become single bits.
proc expand_pins {text} {
  set pins {}
  foreach item [split $text ,] {
    set item [string trim $item]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend pins "$name\[$bit\]"
      }
    } elseif {$item ne ""} {
      lappend pins $item
    }
  }
  return [lsort $pins]
}

proc layer_text {layers} {
  set range "[lindex $layers 0]-[lindex $layers end]"
  return [expr {[llength $layers] > 1 && [expand_layers $range] eq $layers ? $range : [join $layers ,]}]
}

proc expand_layers {text} {
  set levels {}
  foreach item [split $text ,] {
    set item [string trim $item]
    if {[regexp {^met(\d)-met(\d)$} $item -> low high]} {
      for {set level $low} {$level <= $high} {incr level} {
        lappend levels met$level
      }
    } elseif {$item ne ""} {
      lappend levels $item
    }
  }
  return $levels
}

# GEOMETRY
proc um {value} {
  return [expr {$value / double($::units)}]
}

proc centre {object} {
  if {[string match *dbBTerm $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [um [expr {abs($x0 - $x1) + abs($y0 - $y1)}]]
}

proc in_outline {inst} {
  set box [$inst getBBox]
  foreach outline $::outline_boxes {
    lassign $outline x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# NETLIST
# Names are compared without the escapes that the netlist writer put
# before brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc label {object} {
  if {[string match *dbBTerm $object]} {
    return [$object getName]
  }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

proc is_flop {inst} {
  return [regexp "^${::cell_prefix}(s?e?df|s?dlclkp|dlx|dlr)" [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp "^${::cell_prefix}(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate|dlymetal|clkdlybuf)\\w*_\\d+$" \
    [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Scan, clock and asynchronous pins carry no bus data.
proc data_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || \
        $pin in {SCD SCE CLK CLK_N GATE_N RESET_B SET_B}} continue
    set iterm
  }]
}

proc output_nets {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
}

# TRACE BACK
# From an end pin towards the drivers, through repeaters and logic, until
# a driver matches the bus's start. A register that is no start is a
# station when a start lies behind it, and a driver that matches the
# control pattern (the select of a multiplexer) ends the search there.
# Returns whether a start was reached, the most stations on the way and
# the starts.
proc trace_back {net} {
  if {[dict exists $::memo $net]} {
    return [dict get $::memo $net]
  }
  dict set ::memo $net {0 0 {}}
  set driver [driver_of $net]
  set result {0 0 {}}
  if {$driver ne "" && [regexp $::start_pattern [label $driver]]} {
    set result [list 1 0 [list $driver]]
  } elseif {$driver ne "" && ![string match *dbBTerm $driver] && ![[[$driver getInst] getMaster] isBlock] && \
            ($::control_pattern eq "" || ![regexp $::control_pattern [label $driver]])} {
    set inst [$driver getInst]
    set station [is_flop $inst]
    set reached 0
    set stations 0
    set starts {}
    foreach input [data_inputs $inst] {
      lassign [trace_back [$input getNet]] reach count found
      if {$reach} {
        set reached 1
        set stations [expr {max($stations, $count + $station)}]
        lappend starts {*}$found
      }
    }
    if {$reached} {
      set result [list 1 $stations [lsort -unique $starts]]
      dict set ::bus_cells $inst 1
    }
  }
  if {[lindex $result 0]} {
    dict set ::bus_nets $net 1
  }
  dict set ::memo $net $result
  return $result
}

# TRACE FORWARD
# From a start through repeaters and logic to the first registers. A
# register of the destination is an end, one of the source unit is left
# alone, and any other register is a station that the search passes.
proc trace_forward {start} {
  set queue [list [list [$start getNet] 0 {}]]
  set seen [dict create]
  set ends [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net stations path
    if {[dict exists $seen $net] && [dict get $seen $net] >= $stations} {
      continue
    }
    dict set seen $net $stations
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set name [plain [$inst getName]]
      if {[is_flop $inst]} {
        if {$pin in {SCD SCE CLK CLK_N RESET_B SET_B}} {
          continue
        }
        if {[regexp $::dest_pattern $name]} {
          set before [expr {[dict exists $ends $iterm] ? [lindex [dict get $ends $iterm] 0] : -1}]
          if {$stations > $before} {
            dict set ends $iterm [list $stations [concat $path [list $net]]]
          }
        } elseif {![regexp $::source_pattern $name] && $stations < 3} {
          foreach next [output_nets $inst] {
            lappend queue [list $next [expr {$stations + 1}] [concat $path [list $net $inst]]]
          }
        }
        continue
      }
      foreach next [output_nets $inst] {
        lappend queue [list $next $stations [concat $path [list $net $inst]]]
      }
    }
  }
  return $ends
}

# BUSES
# A bus is found from its ends back to its start (back), or from its
# starts forward to the registers of another unit (forward).
proc cluster_pins {index pattern} {
  set inst [$::block findInst u_cluster$index]
  return [lmap iterm [$inst getITerms] {
    expr {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
}

proc macro_pins {inst pattern} {
  return [lmap iterm [$inst getITerms] {
    expr {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
}

proc register_pins {pattern pin {low 0} {high -1}} {
  set pins {}
  foreach {name inst} $::registers {
    if {![regexp -indices $pattern $name span]} {
      continue
    }
    set index ""
    regexp {^\[(\d+)\]} [string range $name [expr {[lindex $span 1] + 1}] end] -> index
    if {$high >= 0 && ($index eq "" || $index < $low || $index > $high)} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ports {pattern} {
  return [lmap bterm [$::block getBTerms] {
    expr {[regexp $pattern [$bterm getName]] && [$bterm getNet] ne "NULL" ? $bterm : [continue]}
  }]
}

# The stations hold one flat vector for all clusters
# (read_addr[11i+10:11i] for cluster i).
proc station_pins {kind cluster} {
  set pins {}
  foreach {name width} [dict get {read {addr 11 valid 1} write {addr 11 data 64 valid 1}} $kind] {
    set low [expr {$width * $cluster}]
    lappend pins {*}[register_pins "^u_xbar\\.${kind}_$name" D $low [expr {$low + $width - 1}]]
  }
  return $pins
}

proc bus_definitions {} {
  set buses {}
  for {set i 0} {$i < 4} {incr i} {
    dict set buses dispatch$i [list back [cluster_pins $i {^op_(slot|delay|valid)}] \
      {^u_issue\.disp_(slot|delay|valid)\M.*/Q$} {}]
  }
  for {set i 0} {$i < 4} {incr i} {
    dict set buses read_request$i [list back [station_pins read $i] "^u_cluster$i/gr_req_" {}]
  }
  for {set i 0} {$i < 4} {incr i} {
    dict set buses write_request$i [list back [station_pins write $i] "^u_cluster$i/gw_" {}]
  }
  for {set i 0} {$i < 4} {incr i} {
    dict set buses read_data$i [list back [cluster_pins $i {^gr_data}] \
      {^u_xbar\.u_read_(bank\d|sru)\.data\M.*/Q$} {^u_xbar\.return_tag_6\M}]
  }
  foreach port {read write dout} {
    foreach key [lsort [dict keys $::srams]] {
      lassign [split $key ,] bank half
      set sram [dict get $::srams $key]
      set name bank${bank}_${half}_$port
      switch $port {
        read {
          dict set buses $name [list back [macro_pins $sram {^(addr1|csb1)}] {^u_xbar\.read_(addr|valid)\M.*/Q$} {}]
        }
        write {
          dict set buses $name [list back [macro_pins $sram {^(addr0|din0|csb0)}] {^u_xbar\.write_(addr|data|valid)\M.*/Q$} {}]
        }
        dout {
          set low [expr {$half eq "lo" ? 0 : 32}]
          dict set buses $name [list back [register_pins "^u_xbar\\.u_read_bank$bank\\.data" D $low [expr {$low + 31}]] \
            "^[plain [$sram getName]]/dout1" {}]
        }
      }
    }
  }
  dict set buses sru_read_data [list back [register_pins {^u_xbar\.u_read_sru\.data} D 0 63] {^u_sru\.rd_data\M.*/Q$} {}]
  dict set buses stim_avail [list forward [register_pins {^u_sru\.stim_avail} Q 0 4] {^u_issue\.} {^u_sru\.}]
  dict set buses resp_space [list forward [register_pins {^u_sru\.resp_space} Q 0 3] {^u_issue\.} {^u_sru\.}]
  dict set buses assignments [list forward [register_pins {^u_issue\.(stim_assign_in|stim_assign_exp|resp_reserve)} Q 0 2] \
    {^u_sru\.} {^u_issue\.}]
  dict set buses sru_status [list forward [concat [register_pins {^u_sru\.(fail|lane_en)} Q 0 63] \
    [register_pins {^u_sru\.dma_resp_valid\M} Q]] {^u_csr\.} {^u_sru\.}]
  dict set buses sequencer [list forward [ports {^seq_op_bundle\[}] {^u_issue\.} {^$}]
  dict set buses dma_in [list forward [ports {^(dma_stim_valid|dma_stim_data\[.*|dma_resp_ready)$}] {^u_sru\.} {^$}]
  dict set buses dma_out [list back [ports {^(dma_resp_valid|dma_resp_data\[.*|dma_stim_ready)$}] \
    {^u_sru\.(dma_resp_valid|dma_resp_data|dma_stim_ready)\M.*/Q$} {}]
  dict set buses apb_in [list forward [ports {^(apb_psel|apb_penable|apb_pwrite|apb_paddr\[.*|apb_pwdata\[.*)$}] {^u_csr\.} {^$}]
  dict set buses apb_out [list back [ports {^(apb_prdata\[.*|apb_pready|apb_pslverr)$}] \
    {^u_csr\.apb_(prdata|pready|pslverr)\M.*/Q$} {}]
  return $buses
}

# WIRES
# The layers of a net's wire, a via counted by its upper layer, and its
# segments as boxes of their centre lines.
proc wire_of {net} {
  if {[dict exists $::wires $net]} {
    return [dict get $::wires $net]
  }
  set layers {}
  set segments {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || \
          $op == $::odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          lappend layers $layer
          lassign $last x0 y0
          lassign $point x1 y1
          lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
        set last $point
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getBlockVia]}]
        set top [[$via getTopLayer] getName]
        set bottom [[$via getBottomLayer] getName]
        lappend layers $top
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  set result [list [lsort -unique $layers] $segments]
  dict set ::wires $net $result
  return $result
}

# MEASURE
# Each bus is traced and measured: its bits, the start and end of its
# longest bit, its layers, stations, repeaters and the cells that lie in a
# macro outline that no bus may cross.
proc measure_bus {definition} {
  lassign $definition kind objects first second
  set ::bus_nets [dict create]
  set ::bus_cells [dict create]
  set bits 0
  set connected 0
  set stations 0
  set longest 0.0
  set longest_pair {}
  set ends {}
  set starts {}
  set lengths {}
  if {$kind eq "back"} {
    set ::memo [dict create]
    set ::start_pattern $first
    set ::control_pattern $second
    foreach end $objects {
      incr bits
      lassign [trace_back [$end getNet]] reach count found
      if {!$reach} {
        continue
      }
      incr connected
      lappend ends $end
      lappend starts {*}$found
      set stations [expr {max($stations, $count)}]
      set bit_length 0.0
      foreach start $found {
        set length [distance $start $end]
        set bit_length [expr {max($bit_length, $length)}]
        if {$length > $longest} {
          set longest $length
          set longest_pair [list $start $end]
        }
      }
      lappend lengths $bit_length
      if {![string match *dbBTerm $end] && ![[[$end getInst] getMaster] isBlock]} {
        dict set ::bus_cells [$end getInst] 1
      }
    }
  } else {
    set ::dest_pattern $first
    set ::source_pattern $second
    foreach start $objects {
      incr bits
      set reached [trace_forward $start]
      if {[dict size $reached] == 0} {
        continue
      }
      incr connected
      lappend starts $start
      set bit_length 0.0
      dict for {end item} $reached {
        lassign $item count path
        lappend ends $end
        set stations [expr {max($stations, $count)}]
        set length [distance $start $end]
        set bit_length [expr {max($bit_length, $length)}]
        if {$length > $longest} {
          set longest $length
          set longest_pair [list $start $end]
        }
        foreach object $path {
          if {[string match *dbNet $object]} {
            dict set ::bus_nets $object 1
          } else {
            dict set ::bus_cells $object 1
          }
        }
        dict set ::bus_cells [$end getInst] 1
      }
      lappend lengths $bit_length
    }
  }
  foreach start $starts {
    if {![string match *dbBTerm $start] && ![[[$start getInst] getMaster] isBlock]} {
      dict set ::bus_cells [$start getInst] 1
    }
  }

  set layers {}
  set crossing 0
  foreach net [dict keys $::bus_nets] {
    lassign [wire_of $net] net_layers segments
    lappend layers {*}$net_layers
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      foreach core $::outline_cores {
        lassign $core cx0 cy0 cx1 cy1
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
          incr crossing
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set ::bus_cells [$iterm getInst] 1
      }
    }
  }
  set repeaters 0
  set inside {}
  foreach inst [dict keys $::bus_cells] {
    if {[is_repeater $inst]} {
      incr repeaters
    }
    if {[in_outline $inst]} {
      lappend inside [plain [$inst getName]]
    }
  }
  return [dict create kind $kind bits $bits connected $connected stations $stations length $longest \
    pair $longest_pair lengths $lengths layers [lsort -unique $layers] repeaters $repeaters inside $inside crossing $crossing \
    nets [dict keys $::bus_nets] starts [lsort -unique $starts] ends [lsort -unique $ends]]
}

# HUB CUT
proc flanking_boxes {patterns} {
  set boxes {}
  foreach inst [concat [dict values $::srams] $::clusters] {
    if {[matches_any $patterns [plain [$inst getName]]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    error "no macro matches $patterns"
  }
  return $boxes
}

# Horizontal cuts across the hub, one every micron over the height of the
# macros that flank it, count the wire segments on the vertical layers that
# cross them. The hub runs between the facing edges of the west and east
# macros. Returns the cut at which the buses of the plan take most tracks,
# with their crossings by layer and by bus, and the cut at which all nets
# take most.
proc hub_cut {owners west_macros east_macros} {
  set west {}
  set east {}
  set low {}
  set high {}
  foreach box [flanking_boxes $west_macros] {
    lappend west [$box xMax]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  foreach box [flanking_boxes $east_macros] {
    lappend east [$box xMin]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  set left [tcl::mathfunc::max {*}$west]
  set right [tcl::mathfunc::min {*}$east]
  set bottom [tcl::mathfunc::min {*}$low]
  set top [tcl::mathfunc::max {*}$high]
  if {$left >= $right} {
    error "the west macros $west_macros reach past the east macros $east_macros"
  }
  set cuts [expr {int(($top - $bottom) / $::units)}]
  for {set i 0} {$i <= $cuts} {incr i} {
    set bus($i) 0
    set all($i) 0
  }
  set lowest [[[ord::get_db_tech] findLayer [lindex $::routing_layers 0]] getRoutingLevel]
  set vertical {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] >= $lowest} {
      lappend vertical [$layer getName]
    }
  }

  set crossing {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set owner [expr {[dict exists $owners $net] ? [dict get $owners $net] : ""}]
    foreach segment [lindex [wire_of $net] 1] {
      lassign $segment layer x y0 x1 y1
      if {$x != $x1 || $y0 == $y1 || $x < $left || $x > $right || $y1 <= $bottom || $y0 >= $top} {
        continue
      }
      set first [expr {max(0, int(ceil(($y0 - $bottom) / double($::units) - 0.5)))}]
      set last [expr {min($cuts, int(floor(($y1 - $bottom) / double($::units) - 0.5)))}]
      if {$first > $last} {
        continue
      }
      lappend crossing [list $owner $layer $first $last]
      if {$layer ni $vertical} {
        continue
      }
      for {set i $first} {$i <= $last} {incr i} {
        incr all($i)
        if {$owner ne ""} {
          incr bus($i)
        }
      }
    }
  }
  set densest 0
  set densest_all 0
  for {set i 0} {$i <= $cuts} {incr i} {
    if {$bus($i) > $bus($densest)} {
      set densest $i
    }
    if {$all($i) > $all($densest_all)} {
      set densest_all $i
    }
  }
  set layers [dict create]
  set by_bus [dict create]
  foreach item $crossing {
    lassign $item owner layer first last
    if {$owner ne "" && $first <= $densest && $densest <= $last} {
      dict incr layers $layer
      if {$layer in $vertical} {
        dict incr by_bus $owner
      }
    }
  }
  return [dict create width [um [expr {$right - $left}]] vertical $vertical \
    at [expr {[um $bottom] + $densest + 0.5}] bus $bus($densest) layers $layers by_bus $by_bus \
    all_at [expr {[um $bottom] + $densest_all + 0.5}] all $all($densest_all)]
}

# READ PINS OFF THE DOUT1 EDGE
proc edge_of {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
    south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

proc read_pin_edges {sram} {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match dout1* $pin]} {
      set dout_edge [edge_of $sram $iterm]
    } elseif {[string match din0* $pin]} {
      set write_edge [edge_of $sram $iterm]
    }
  }
  set edges [dict create]
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(addr1|csb1)} $pin]} {
      set edge [edge_of $sram $iterm]
      set kind [expr {$edge eq $dout_edge ? "dout1 edge" : $edge eq $write_edge ? "write edge" : "$edge edge"}]
      dict lappend edges $kind $pin
    }
  }
  return $edges
}

# TIMING
# Only for the figures of the plan: the worst setup slack of a path
# through each bus at the slow corner, on extracted wires.
proc sta_objects {objects} {
  set pins {}
  set ports {}
  foreach object $objects {
    if {[string match *dbBTerm $object]} {
      lappend ports [get_ports [$object getName]]
    } else {
      lappend pins [sta::db_to_sta_pin $object]
    }
  }
  return [list $pins $ports]
}

proc bus_slack {figures} {
  lassign [sta_objects [dict get $figures starts]] start_pins start_ports
  lassign [sta_objects [dict get $figures ends]] end_pins end_ports
  set arguments {}
  if {[llength $start_ports] > 0} {
    lappend arguments -from $start_ports
  } else {
    lappend arguments -through $start_pins
  }
  foreach pin $end_pins {
    if {[sta::pin_direction $pin] eq "output"} {
      set through 1
    }
  }
  if {[llength $end_ports] > 0} {
    lappend arguments -to $end_ports
  } elseif {[info exists through]} {
    lappend arguments -through $end_pins
  } else {
    lappend arguments -to $end_pins
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# MAIN
if {[catch {
  if {[info exists ::env(NUM_THREADS)]} {
    set_thread_count $::env(NUM_THREADS)
  }
  set database $::env(EMU_CHECK_DB)
  set document [expr {[info exists ::env(BUS_PLAN_DOC)] ? $::env(BUS_PLAN_DOC) : "doc/bus_plan.rst"}]
  set measuring [expr {[info exists ::env(BUS_PLAN_MEASURE)] && $::env(BUS_PLAN_MEASURE) ne ""}]

  # Each cut is NAME=WEST/EAST, the macros on either side of the hub as
  # instance patterns separated by commas. The plan gives its share as the
  # rule "NAME through share", with underscores read as spaces.
  set cuts {}
  foreach item [expr {[info exists ::env(BUS_PLAN_CUTS)] ? $::env(BUS_PLAN_CUTS) : ""}] {
    if {![regexp {^(\w+)=([^/]+)/([^/]+)$} $item -> name west east]} {
      error "cut $item is not NAME=WEST/EAST"
    }
    dict set cuts $name [list $west $east]
  }
  if {[dict size $cuts] == 0} {
    error "BUS_PLAN_CUTS names no cut"
  }
  set outline_kinds [expr {[info exists ::env(BUS_PLAN_OUTLINES)] ? $::env(BUS_PLAN_OUTLINES) : ""}]
  foreach kind $outline_kinds {
    if {$kind ni {clusters srams}} {
      error "BUS_PLAN_OUTLINES takes clusters and srams, not $kind"
    }
  }
  if {[llength $outline_kinds] == 0} {
    error "BUS_PLAN_OUTLINES names no macro"
  }
  set macro_lefs $::env(EMU_MACRO_LEFS)
  set macro_libs [expr {[info exists ::env(EMU_MACRO_LIBS)] ? $::env(EMU_MACRO_LIBS) : ""}]
  source flow/lib/platform.tcl
  source flow/lib/settings.tcl
  source flow/emu_top/setup.tcl
  foreach file [concat [list $tech_lef $document] $cell_lefs $macro_lefs [list $database]] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  lassign [read_plan $document] plan limits stray_plan
  set rules {{length tolerance} {dout1 register distance}}
  foreach name [dict keys $cuts] {
    lappend rules "[string map {_ { }} $name] through share"
  }
  foreach rule $rules {
    if {![dict exists $limits $rule] || ![string is double -strict [dict get $limits $rule]]} {
      error "$document gives no $rule"
    }
  }
  if {[dict size $plan] == 0} {
    error "$document has no bus table"
  }

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$measuring} {
    define_corners $setup_corner
    read_liberty -corner $setup_corner [corner_liberty $setup_corner]
    foreach liberty $macro_libs {
      read_liberty -corner $setup_corner [string map [list CORNER $setup_corner] $liberty]
    }
  }
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_def $database
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
} message]} {
  give_up "inputs: $message"
}

if {[catch {
  set srams [dict create]
  set clusters {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_cell && [regexp {u_bank(\d)\W+u_sram_(lo|hi)} [$inst getName] -> bank half]} {
      dict set srams $bank,$half $inst
    } elseif {[$master getName] eq $cluster_cell} {
      lappend clusters $inst
    } elseif {![$master isBlock] && [is_flop $inst]} {
      lappend registers [plain [$inst getName]] $inst
    }
  }
  if {[dict size $srams] != 8 || [llength $clusters] != 4} {
    error "found [dict size $srams] SRAMs and [llength $clusters] clusters instead of 8 and 4"
  }

  # NO-CROSSING OUTLINES
  # A wire that ends on a macro pin reaches into the outline by the pin's
  # depth, so wires are held to the core inside the deepest signal pin.
  set outline_boxes {}
  set outline_cores {}
  foreach kind $outline_kinds {
    foreach inst [expr {$kind eq "srams" ? [dict values $srams] : $clusters}] {
      set box [$inst getBBox]
      lappend outline_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set depth 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set pin [$iterm getBBox]
          set depth [expr {max($depth, [$pin dx], [$pin dy])}]
        }
      }
      lappend outline_cores [list [expr {[$box xMin] + $depth}] [expr {[$box yMin] + $depth}] \
        [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]]
    }
  }
  set outline_noun [join [lmap kind $outline_kinds {dict get {clusters cluster srams SRAM} $kind}] { or }]

  set wires [dict create]
  set measured [dict create]
  set owners [dict create]
  dict for {name definition} [bus_definitions] {
    dict set measured $name [measure_bus $definition]
    foreach net [dict get $measured $name nets] {
      if {![dict exists $owners $net]} {
        dict set owners $net $name
      }
    }
  }
} message]} {
  give_up "trace: $::errorInfo"
}

# CHECKS BY BUS
set tolerance [expr {[dict get $limits {length tolerance}] / 100.0}]
foreach name [lsort -dictionary [dict keys $plan]] {
  if {![dict exists $measured $name]} {
    report $name/found 0 "not a bus that the check knows" "one of [join [lsort -dictionary [dict keys $measured]] {, }]"
  }
}
dict for {name figures} $measured {
  if {![dict exists $plan $name]} {
    report $name/plan 0 "not in the plan" "a row in $document"
    continue
  }
  set row [dict get $plan $name]
  set missing [lmap heading {Width {Length (um)} Layers Stations} {
    if {[dict exists $row $heading] && ($heading eq "Layers" ? [dict get $row $heading] ne "" : \
        [string is double -strict [dict get $row $heading]])} continue
    set heading
  }]
  if {[llength $missing] > 0} {
    report $name/plan 0 "no [join $missing {, }] in the plan" "a figure in each"
    continue
  }
  set bits [dict get $figures bits]
  set connected [dict get $figures connected]
  report $name/width [expr {$bits == [dict get $row Width]}] "$bits bits found" [dict get $row Width]
  report $name/endpoints [expr {$bits > 0 && $connected == $bits}] \
    "$connected of $bits bits run from a start to an end" "all"

  set length [dict get $figures length]
  set planned [dict get $row {Length (um)}]
  lassign [dict get $figures pair] start end
  set pair [expr {$start eq "" ? "" : " ([label $start] to [label $end])"}]
  report $name/length [expr {$planned > 0 && abs($length - $planned) <= $tolerance * $planned}] \
    [format "%.0f um%s" $length $pair] [format "%s um +/- %.0f%%" $planned [expr {100 * $tolerance}]]

  set allowed [expand_layers [dict get $row Layers]]
  set used [dict get $figures layers]
  set stray [lmap layer $used {expr {$layer in $allowed ? [continue] : $layer}}]
  report $name/layers [expr {[llength $used] > 0 && [llength $stray] == 0}] \
    "wires on [join $used {, }]" "only [dict get $row Layers]"

  set inside [dict get $figures inside]
  set crossing [dict get $figures crossing]
  report $name/feedthrough [expr {[llength $inside] + $crossing == 0}] \
    "[llength $inside] cells in a $outline_noun[sample $inside], $crossing wires past its pins" "none"

  report $name/stations [expr {[dict get $figures stations] == [dict get $row Stations]}] \
    "[dict get $figures stations] between the ends" [dict get $row Stations]

  # Design review DR-10: each read data register stands beside the dout1
  # pin that it loads.
  if {[string match *_dout $name]} {
    set limit [dict get $limits {dout1 register distance}]
    set beyond [llength [lmap bit [dict get $figures lengths] {expr {$bit > $limit ? $bit : [continue]}}]]
    report $name/register_distance [expr {$bits > 0 && $beyond == 0}] \
      [format "%d of %d registers beyond %s um, farthest %.0f um%s" $beyond $bits $limit $length $pair] "none"
  }
}

# READ PINS OFF THE DOUT1 EDGE
# Design review DR-5: the read port pins that the turned SRAM keeps off its
# dout1 edge, which the read bus reaches with the write bus. A row of the
# plan with macros named holds only for those.
set wrong {}
set unplanned 0
dict for {key sram} $srams {
  set expected [dict create]
  foreach {pins edge macros} $stray_plan {
    if {$macros eq "" || [matches_any $macros [plain [$sram getName]]]} {
      dict set expected $edge [expand_pins $pins]
    }
  }
  if {[dict size $expected] == 0} {
    incr unplanned
  }
  set found [read_pin_edges $sram]
  foreach edge [lsort -unique [concat [dict keys $found] [dict keys $expected]]] {
    set have [expr {[dict exists $found $edge] ? [lsort [dict get $found $edge]] : {}}]
    set want [expr {[dict exists $expected $edge] ? [dict get $expected $edge] : {}}]
    if {$have ne $want} {
      lappend wrong "[plain [$sram getName]] $edge: [join $have {, }]"
    }
  }
}
report read_pin_edges [expr {$unplanned == 0 && [llength $wrong] == 0}] \
  "[dict size $srams] SRAMs, [llength $wrong] edges that differ from the plan[sample $wrong]" "the read pins of the plan on each edge"

# HUB CUTS
# Design review DR-9: at the densest cut of the hub the buses of the plan
# stay within the share of the tracks that the hub width was set for. The
# count of all nets is given beside it.
set hubs [dict create]
dict for {cut macros} $cuts {
  if {[catch {dict set hubs $cut [hub_cut $owners {*}$macros]} message]} {
    give_up "$cut cut: $::errorInfo"
  }
  set hub [dict get $hubs $cut]
  set share [dict get $limits "[string map {_ { }} $cut] through share"]
  set layers [join [lmap {layer count} [lsort -stride 2 [dict get $hub layers]] {string cat $layer " " $count}] {, }]
  report ${cut}_tracks [expr {[dict get $hub bus] > 0 && [dict get $hub bus] < $share}] \
    [format "%d tracks of %s taken by the buses across the %.2f um hub at y %.1f um (%s), all nets %d at y %.1f um" \
      [dict get $hub bus] [join [dict get $hub vertical] { and }] [dict get $hub width] [dict get $hub at] $layers \
      [dict get $hub all] [dict get $hub all_at]] \
    "fewer than $share"
}

# FIGURES FOR THE PLAN
if {$measuring} {
  if {[catch {
    set clock_tree_built 1
    read_sdc $::env(EMU_SDC)
    extract_parasitics -ext_model_file [corner_rules $setup_corner]
    puts "MEASURED bus width length layers stations repeaters slack start end"
    dict for {name figures} $measured {
      lassign [dict get $figures pair] start end
      puts [format "MEASURED %-16s %4d %6.0f %-10s %d %4d %6s %s %s" $name [dict get $figures bits] [dict get $figures length] \
        [layer_text [dict get $figures layers]] [dict get $figures stations] [dict get $figures repeaters] [bus_slack $figures] \
        [expr {$start eq "" ? "-" : [label $start]}] [expr {$end eq "" ? "-" : [label $end]}]]
    }
    dict for {key sram} $srams {
      puts "EDGES [plain [$sram getName]] [read_pin_edges $sram]"
    }
    dict for {cut hub} $hubs {
      puts "[string toupper $cut] $hub"
    }
  } message]} {
    give_up "measure: $::errorInfo"
  }
}

puts "emu_top: [expr {$failures ? "$failures checks failed" : "every check passed"}] on $database"
exit [expr {$failures > 0}]
