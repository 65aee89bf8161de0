# OUTLINE AND PINS
# The spare cluster keeps the 1.0 cluster's rows, die and pins, so that its
# abstract drops into the top's floorplan unchanged.
set floorplan_script flow/emu_cluster_spare/floorplan.tcl
set cluster_rows 179
set cluster_sites 1900

# SPARE CELLS
# The groups' places, a grid over the core (doc/spare_cells.rst, Places).
source flow/lib/spare.tcl
source flow/emu_cluster_spare/places.tcl

# RESET TREE
# The spare flops put reset pins into every part of the core, and repair
# buffered rst_n as one chain of twelve buffers across it, 0.24 ns late for
# recovery at the far flops. Built as a tree of plain cells, the net came to
# seventeen stages, since repair buffers long wires about every 70 um. The
# net is built instead as the clock's trunk is (flow/emu_cluster/clock.tcl),
# after the timed placement: the repeaters that placement put on it are
# taken out, an inverter at the pin drives an inverter in the middle of each
# quarter of the loads, and each of those drives leaves of at most
# reset_leaf_size loads. Like the clock's, the tree's cells and nets are
# kept out of repair. The top's reset tree lends its walk over the net.
set reset_leaf_size 16
source flow/emu_top/reset_tree.tcl

proc place_reset_tree {} {
  source flow/lib/clock_tree.tcl
  set block [ord::get_db_block]
  set port [$block findBTerm rst_n]
  set net [$port getNet]

  set ::reset_repeaters {}
  set ::reset_loads {}
  collect_reset_loads $net 0
  foreach load $::reset_loads {
    [lindex $load 0] disconnect
  }
  foreach inst $::reset_repeaters {
    set repeater_net [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $repeater_net
  }

  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set cells {}
  set root [reset_branch $net reset_root clkinv_16 cells]
  place_at [lindex $cells end] $x $y

  set upright {}
  set inverted {}
  foreach load $::reset_loads {
    lassign $load iterm polarity
    if {$polarity} {
      lappend inverted [list $iterm {*}[inst_point [$iterm getInst]]]
    } else {
      lappend upright [list $iterm {*}[inst_point [$iterm getInst]]]
    }
  }
  if {[llength $inverted] > 0} {
    set branch [reset_branch $root reset_inverted clkbuf_8 cells]
    place_at [lindex $cells end] {*}[center_of $inverted]
    foreach load $inverted {
      [lindex $load 0] connect $branch
    }
  }

  set leaves 0
  set trunk 0
  foreach part [bisect $upright 4] {
    set trunk_net [reset_branch $root reset_trunk_$trunk clkinv_16 cells]
    place_at [lindex $cells end] {*}[center_of $part]
    foreach group [bisect $part [expr {int(ceil([llength $part] / double($::reset_leaf_size)))}]] {
      set leaf_net [reset_branch $trunk_net reset_leaf_$leaves clkbuf_8 cells]
      place_at [lindex $cells end] {*}[center_of $group]
      foreach load $group {
        [lindex $load 0] connect $leaf_net
      }
      incr leaves
    }
    incr trunk
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
    [[repeater_output $inst] getNet] setDoNotTouch 1
  }
  puts "Reset tree: [llength $::reset_repeaters] repeaters removed, $trunk trunk cells, $leaves leaves\
    for [llength $upright] loads, [llength $inverted] inverted loads"
}

# CLOCK SLEW ON THE ROUTED TREE
# The spare flops stand where the grid puts them, so some flop groups of
# the clock tree span further than the tree builder's estimate allowed, and
# a gate copy stood off the middle of its flops. Sign-off read 192 ps at tt
# on 7 clock pins against 150 ps, where this flow's extraction at tt read
# 0.27 to 0.30 ns (first spare cluster). In the final stage, every clock
# driver with a pin over clock_slew_target is taken one size up where the
# kit has one, or split in two where it is a clock gate at its largest
# size, and moved to the middle of its loads; the nets of every
# cell that this or legalisation moved are routed again.
set clock_slew_target 0.20     ;# ns at tt_025C_1v80 on the flow's extraction
set clock_upsize {clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16 \
  sdlclkp_1 sdlclkp_2 sdlclkp_2 sdlclkp_4}

proc repair_clock_slew {} {
  source flow/lib/clock_tree.tcl
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file [corner_rules tt_025C_1v80]
  read_constraints

  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $::clock_slew_target} {
      set driver [lindex [get_pins -of [get_nets -of $pin] -filter "direction == output"] 0]
      dict set drivers [sta::sta_to_db_inst [get_cells -of $driver]] 1
    }
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  foreach inst [dict keys $drivers] {
    set master [[$inst getMaster] getName]
    set size [string map [list $::cell_prefix {}] $master]
    if {[dict exists $::clock_upsize $size]} {
      $inst swapMaster [[ord::get_db] findMaster $::cell_prefix[dict get $::clock_upsize $size]]
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [load_points [$output getNet] NULL]
    if {![dict exists $::clock_upsize $size] && [string match sdlclkp_* $size] && [llength $loads] > 1} {
      lassign [bisect $loads 2] loads far
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_slew"]
      set far_net [odb::dbNet_create $block "[[$output getNet] getName]_slew"]
      foreach pin {CLK GATE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm SCE] connect [[[[lindex $far 0 0] getInst] findITerm $::scan_enable_pin] getNet]
      [$copy findITerm GCLK] connect $far_net
      foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $far_net
      }
      place_at $copy {*}[center_of $far]
      puts "Clock slew: [$inst getName] copied for [llength $far] of its loads"
    }
    place_at $inst {*}[center_of $loads]
    puts "Clock slew: [$inst getName] from $master to [[$inst getMaster] getName], moved to its loads"
  }
  detailed_placement
  check_placement
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion_clock_slew.rpt
  if {[dict size $nets] > 0} {
    detailed_route -output_drc $::stage_dir/drc_clock_slew.rpt -droute_end_iter $::route_end_iteration -verbose 0
    check_routed $::stage_dir/drc_clock_slew.rpt
  }
  puts "Clock slew: [dict size $drivers] drivers repaired, [dict size $nets] nets of moved cells routed again"
}
