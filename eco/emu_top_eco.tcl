source flow/lib/common.tcl
source flow/lib/scan.tcl

# START
# A copy of the 1.0 top's final database. Registers whose logic the change
# touches are named here. New registers need no entry.
read_libraries
read_db $::env(EMU_ECO_START)
set_layers
set clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set changed_registers {u_csr.*}
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

# Repair may take out again cells that the ECO added, so the new cells are
# found by name whenever they are needed after it.
proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_names [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# CONNECTIONS OF THE START
set dump [open $stage_dir/layout_pins.tsv w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump "C\t[$inst getName]\t$master\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $dump "P\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
}
close $dump

# PLAN
# The changed registers' fan-in cones of the resynthesized netlist replace
# those of the layout.
exec python3 eco/eco_cones.py $stage_dir/layout_pins.tsv $::env(EMU_ECO_NETLIST) $changed_registers \
  $stage_dir/eco_edits.tcl $stage_dir/eco_plan.rpt $cell_dir/lef/sky130_fd_sc_hd.lef {*}$macro_lefs >@ stdout
source $stage_dir/eco_edits.tcl

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stage_error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    stage_error "no net $name"
  }
  return $net
}

# Nets touched by the change, and whether they lost a pin (ROUTE).
set touched {}
proc touch {net {lost 0}} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] [expr {$lost || ([dict exists $::touched [$net getName]] && [dict get $::touched [$net getName]])}]
  }
}

remove_fillers
global_route -start_incremental

# SCAN PAST REMOVED FLOPS
# The chain loads of a removed flop's output (scan data pins, the clusters'
# chain inputs and the chain outputs) take the net that feeds its own scan
# data pin, or that of the first flop up the chain that stays.
set removed {}
foreach name $eco_remove {
  dict set removed $name 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc chain_source {inst} {
  set net [[$inst findITerm $::scan_data_pin] getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [dict exists $::removed [$driver getName]]
         && [$driver findITerm $::scan_data_pin] ne "NULL"} {
    set net [[$driver findITerm $::scan_data_pin] getNet]
    set driver [net_driver $net]
  }
  return $net
}

set chain_moves {}
foreach name $eco_remove {
  set inst [find_inst $name]
  if {[$inst findITerm $scan_data_pin] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set source [chain_source $inst]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $removed [$load getName]]} {
      continue
    }
    if {$pin eq $scan_data_pin || ([[$load getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend chain_moves [list $iterm $source]
    }
  }
  foreach bterm [$output getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend chain_moves [list $bterm $source]
    }
  }
}
foreach move $chain_moves {
  lassign $move term source
  touch [$term getNet] 1
  touch $source
  $term disconnect
  $term connect $source
}
puts "ECO: [llength $chain_moves] chain loads moved past removed flops"

# REMOVE
foreach pair $eco_disconnect {
  lassign $pair name pin
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet] 1
  $iterm disconnect
}
foreach name $eco_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet] 1
  }
  odb::dbInst_destroy $inst
}

# ADD
set added {}
foreach net $eco_new_nets {
  odb::dbNet_create $block $net
}
foreach cell $eco_cells {
  lassign $cell name master
  lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master clock resets siblings
  regexp "^${cell_prefix}(.*)_(\\d+)\$" $master -> base size
  set twin [scan_twin $base $size]
  if {$twin eq "NULL"} {
    stage_error "no scan twin for $master"
  }
  set inst [odb::dbInst_create $block $twin $name]
  lappend added $inst
  lappend new_flops [list $inst $clock $resets $siblings]
}

# One tie cell serves every constant of the new logic.
set constant_nets {}
if {[llength $eco_constants] > 0} {
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] eco11_tie]
  lappend added $tie
  foreach {constant pin} {1'b0 LO 1'b1 HI} {
    if {$constant ni $eco_constants} {
      continue
    }
    set net [odb::dbNet_create $block eco11_tie_[string tolower $pin]]
    [$tie findITerm $pin] connect $net
    dict set constant_nets $constant [$net getName]
  }
}

foreach connection $eco_connections {
  lassign $connection name pin net_name
  if {[dict exists $constant_nets $net_name]} {
    set net_name [dict get $constant_nets $net_name]
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_error "no pin $pin on $name"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects to,
# over a few passes for cells that connect only to new ones. Every other
# cell is locked while the placer legalizes them.
proc neighbours_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
        lassign [inst_center $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set center [neighbours_center $inst]
    if {$center ne {}} {
      lassign $center x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    stage_error "[$inst getName] has no placed neighbour"
  }
}

# SPREAD
# New cells that start at one mean point would pile up there and take more
# tracks than the row gap has, so the global placer spreads them among the
# locked cells of the start. The clock, reset and scan connections of the
# new flops follow from where they land.
set_placement_padding -masters $tie_cell -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density $place_density -random_seed $place_seed

# CLOCK, RESET AND SCAN ENABLE OF NEW FLOPS
# Each new flop takes the nets of the nearest register of the start that
# shares its clock and reset. New flops on a clock leaf, and more than three
# on a reset or scan enable net that a buffer drives, get copies of that
# buffer instead, fed from the buffer's own input, one for each run of at
# most eight flops from west to east. Each branch then stays short, and the
# leaf keeps its load and its clock arrival. A copy stands at the middle of
# its flops.
proc distance {first second} {
  lassign [inst_center $first] x1 y1
  lassign [inst_center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc compare_x {first second} {
  return [expr {[lindex [inst_center $first] 0] - [lindex [inst_center $second] 0]}]
}

proc net_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp "^${::cell_prefix}(clk)?buf_\\d+\$" [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

set clock_of {}
set branches {}
foreach flop $new_flops {
  lassign $flop inst clock resets siblings
  set nearest ""
  foreach name $siblings {
    set sibling [find_inst $name]
    if {$nearest eq "" || [distance $inst $sibling] < [distance $inst $nearest]} {
      set nearest $sibling
    }
  }
  foreach pin [concat CLK $resets $scan_enable_pin] {
    dict lappend branches [list $pin [[[$nearest findITerm $pin] getNet] getName]] $inst
  }
  dict lappend clock_of $clock $inst
}

set branch_report [open $stage_dir/eco_branches.rpt w]
set copies 0
set clock_copies {}
foreach {key insts} $branches {
  lassign $key pin net_name
  set net [find_net $net_name]
  set driver [net_buffer $net]
  if {$driver eq "" || ([llength $insts] <= 3 && $pin ne "CLK")} {
    foreach inst $insts {
      [$inst findITerm $pin] connect $net
    }
    touch $net
    puts $branch_report "$pin: [llength $insts] flops on $net_name"
    continue
  }
  set input [[$driver findITerm A] getNet]
  touch $input
  set sorted [lsort -command compare_x $insts]
  set runs [expr {([llength $sorted] + 7) / 8}]
  set length [expr {([llength $sorted] + $runs - 1) / $runs}]
  for {set first 0} {$first < [llength $sorted]} {incr first $length} {
    set group [lrange $sorted $first [expr {$first + $length - 1}]]
    set copy [odb::dbInst_create $block [$driver getMaster] eco11_branch_$copies]
    set branch [odb::dbNet_create $block eco11_branch_net_$copies]
    if {[$net getSigType] eq "CLOCK"} {
      $branch setSigType CLOCK
    }
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $branch
    foreach inst $group {
      [$inst findITerm $pin] connect $branch
    }
    lappend added $copy
    if {$pin eq "CLK"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend clock_copies [list $copy [lindex $group 0] [$iterm getInst]]
          break
        }
      }
    }
    set xs [lmap inst $group {lindex [inst_center $inst] 0}]
    set ys [lmap inst $group {lindex [inst_center $inst] 1}]
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    puts $branch_report "$pin: [llength $group] flops on [$branch getName], a copy of [$driver getName] ([[$driver getMaster] getName]) on [$input getName]"
    incr copies
  }
}
close $branch_report

# SCAN
# The new flops of a clock join a chain just ahead of the register of the
# start, among those that share their clock, that lies nearest to them.
# They are chained from the one nearest to the chain's previous flop, each
# to the nearest one left.
set scan_report [open $stage_dir/eco_scan.rpt w]
foreach clock [dict keys $clock_of] {
  set flops [dict get $clock_of $clock]
  set siblings {}
  foreach flop $new_flops {
    if {[lsearch -exact $flops [lindex $flop 0]] >= 0} {
      set siblings [lsort -unique [concat $siblings [lindex $flop 3]]]
    }
  }
  set target ""
  foreach name $siblings {
    set sibling [find_inst $name]
    set data [$sibling findITerm $scan_data_pin]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set far 0
    foreach inst $flops {
      incr far [distance $inst $sibling]
    }
    if {$target eq "" || $far < $target_far} {
      set target $sibling
      set target_far $far
    }
  }
  if {$target eq ""} {
    stage_error "no chain flop on $clock near the new flops"
  }

  set data [$target findITerm $scan_data_pin]
  set previous [$data getNet]
  touch $previous
  set from $target
  foreach iterm [$previous getITerms] {
    if {[$iterm isOutputSignal]} {
      set from [$iterm getInst]
    }
  }
  set left $flops
  set order {}
  while {[llength $left] > 0} {
    set next [lindex $left 0]
    foreach inst $left {
      if {[distance $inst $from] < [distance $next $from]} {
        set next $inst
      }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set from $next
  }
  foreach inst $order {
    [$inst findITerm $scan_data_pin] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "eco11_scan_[$inst getName]_q"]
    }
    set previous [$output getNet]
    touch $previous
  }
  touch [$data getNet] 1
  $data disconnect
  $data connect $previous
  puts $scan_report "$clock: [llength $order] flops ahead of [$target getName]: [lmap inst $order {$inst getName}]"
}
close $scan_report

# LEGALIZE
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REPAIR OF THE NEW NETS
# Only new cells and nets may change. Every cell of the start, and every
# net of the start that the change leaves alone, is kept as it is. Repair
# buffers the new nets where their slew or load is over the limits, and
# sizes and buffers the new logic for setup ahead of the route, because
# the row gap beside the hub has no tracks for a second round of buffers.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc keep_start {locked} {
  foreach inst $locked {
    set_dont_touch [sta::db_inst_to_sta $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $::touched [$net getName]] && ![string match eco11_* [$net getName]]} {
      set_dont_touch [sta::db_net_to_sta $net]
    }
  }
}

# Cells that repair adds or changes, with every net on them, join the ECO.
proc take_repairs {before} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet] 1
    }
  }
  return $changed
}

proc legalize {locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# A copy of a leaf buffer drives more flops than the leaf, so it is sized
# until its flops see the clock when the leaf's own flops do.
proc balance_branches {} {
  set report [open $::stage_dir/eco_branches.rpt a]
  foreach entry $::clock_copies {
    lassign $entry copy new_sink old_sink
    set target [get_property [get_pins -of_objects [sta::db_inst_to_sta $old_sink] -filter "name == CLK"] arrival_max_rise]
    set best ""
    foreach size {2 4 8 16} {
      set master [[ord::get_db] findMaster ${::cell_prefix}clkbuf_$size]
      $copy swapMaster $master
      set arrival [get_property [get_pins -of_objects [sta::db_inst_to_sta $new_sink] -filter "name == CLK"] arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $master
        set best_arrival $arrival
      }
    }
    $copy swapMaster $best
    puts $report [format "%s: %s, clock at %.3f ns, the leaf's flops at %.3f ns" [$copy getName] [$best getName] $best_arrival $target]
  }
  close $report
}

# The routed row gap reads the new cones up to 0.5 ns slower than the
# placement estimates do (first passes of the ECO), so they are repaired
# with that margin before the route.
set placement_margin 0.5

keep_start $locked
estimate_parasitics -placement
balance_branches
set before [cell_states]
repair_design
repair_timing -setup -setup_margin $placement_margin
set repaired [take_repairs $before]
legalize $locked
puts "ECO: [llength [new_cells]] cells added, [llength $eco_remove] removed, repair changed $repaired"

# ROUTE
# Nets that lose a pin, and nets of up to 40 pins that gain one, lose their
# wires and are routed anew. Clock nets (a net with a clock pin) and larger
# nets that only gain a pin keep their wires, and the incremental global route takes off what it
# must. A call of the detailed router that stops with violations left is
# followed by up to two more, which go on from its wires.
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc unroute_touched {} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach {name lost} $::touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set small [expr {[llength [$net getITerms]] <= 40 && ![clock_net $net]}]
    if {!$lost && !$small} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  return $rerouted
}

# The router leaves a loop in a net now and then, which it does not count
# as a violation. The wiring check lists each such net in the stage's log,
# and those nets are routed anew, up to three times.
proc wiring_fault_nets {} {
  set file [open $::env(EMU_ECO_LOG)]
  set nets {}
  foreach {line net} [regexp -all -line -inline {^(?:Loop|Open|Dead end)\s+(\S+)\s} [read $file]] {
    lappend nets $net
  }
  close $file
  return [lsort -unique $nets]
}

proc route_touched {report} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report -droute_end_iter $::route_end_iteration -verbose 0
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "ECO: detailed route call $call, $violations violations"
    if {$violations == 0} {
      break
    }
  }
  for {set attempt 1} {$attempt <= 3 && $violations == 0 && [check_wiring -verbose] > 0} {incr attempt} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set nets {}
    foreach name [wiring_fault_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets $name
      }
    }
    puts "ECO: wiring faults, routed anew: $nets"
    global_route -end_incremental -congestion_report_file $::stage_dir/congestion_eco_wiring.rpt
    detailed_route -output_drc $report -droute_end_iter $::route_end_iteration -verbose 0
  }
  check_routed $report
}

foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "ECO: [unroute_touched] nets to route again, [dict size $touched] touched"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
route_touched $stage_dir/drc_eco.rpt

# ANTENNAS
# The rerouted nets are checked on their detailed wires, ahead of the last
# repairs, so that these also see the diodes' load. Diodes from a repair
# are routed again, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "ECO: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
  check_placement
  route_touched $stage_dir/drc_eco.rpt
}

# REPAIR ON THE EXTRACTED WIRES
# As in the 1.0 final stage, with the start's cells and nets kept as they
# are, and with slew and load too: a register of the start whose output
# now also feeds new logic can be over its limits once routed. Rerouted
# nets can lose what repair gained, so repair and route take up to three
# rounds.
#
# The router may take a net of the start around the new wires, so that it
# comes out over its slew or load limit. With eco_release_limits set, such a
# net and its driver are let go for repair.
proc release_over_limits {} {
  set block [ord::get_db_block]
  set file $::stage_dir/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set released 0
  foreach line $lines {
    if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {[dict exists $::touched [$net getName]]} {
      continue
    }
    unset_dont_touch [sta::db_net_to_sta $net]
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} {
      unset_dont_touch [sta::db_inst_to_sta $driver]
      set ::locked [lsearch -all -inline -not -exact $::locked $driver]
    }
    touch $net 1
    incr released
  }
  return $released
}

for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file [corner_rules $setup_corner]
  read_constraints
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "ECO: repair round %d, setup %.3f ns, hold %.3f ns, %d pins over their limits" $round $setup_slack $hold_slack $limits]
  if {$round == 1} {
    report_checks -path_delay max -corner $setup_corner -group_path_count 5 -digits 3 > $stage_dir/eco_routed.setup.rpt
    report_checks -path_delay min -corner $hold_corner -group_path_count 5 -digits 3 > $stage_dir/eco_routed.hold.rpt
  }
  # With eco_repair_margin set, the first round repairs with that margin
  # (percent) below the slew and load limits even where none is over.
  set margin [expr {[info exists eco_repair_margin] ? $eco_repair_margin : 0}]
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= $hold_margin && $limits == 0 && ($round > 1 || $margin == 0)} {
    break
  }
  set touched {}
  if {[info exists eco_release_limits] && $eco_release_limits} {
    puts "ECO: [release_over_limits] nets of the start over their limits let go for repair"
  }
  set before [cell_states]
  global_route -start_incremental
  if {$margin > 0} {
    repair_design -slew_margin $margin -cap_margin $margin
  } else {
    repair_design
  }
  repair_timing -setup -setup_margin [expr {2 * $eco_setup_margin}]
  repair_timing -hold -hold_margin $hold_margin
  set repaired [take_repairs $before]
  legalize $locked
  puts "ECO: repair changed $repaired cells, [unroute_touched] nets to route again"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco_repair.rpt
  route_touched $stage_dir/drc_eco.rpt
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
if {[check_antennas] > 0} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
  check_placement
  route_touched $stage_dir/drc_eco.rpt
  if {[check_antennas] > 0} {
    stage_error "antenna violations remain after the repairs"
  }
}

# FILL
filler_placement $fill_cells
check_placement
connect_supplies
check_supplies

# RESULTS
save_stage
write_def $stage_dir/$level.def
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells [list $tap_cell]] $stage_dir/${level}_supplies.v
extract_parasitics -for_timing -ext_model_file [corner_rules $setup_corner]
read_constraints
report_stage final 1
if {[llength [info procs check_clock_budget]] > 0} {
  check_clock_budget final
}
