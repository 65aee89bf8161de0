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
