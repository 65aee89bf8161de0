# CORE RESET TREE
# Run after the timed global placement, next to the SRAM drivers. The
# synchronized core reset loads the reset pins of about 450 flops of the top
# and the rst_n pins of the four clusters in the corners of the die. Its
# synchronizer and bypass mux go to the middle of the hub, where the cluster
# pins are equally far. Each cluster pin gets a buffer of its own there and
# the flops hang on one more, so that the fanout tree that repair builds for
# the flops stays off the four long wires, which repair then buffers as
# plain wires.
set reset_buffer buf_8
set reset_inverter inv_8

proc place_reset_tree {} {
  set block [ord::get_db_block]
  set clusters [emu_clusters]

  # DRIVER
  # Timed placement has buffered the net already, with buffers and pairs of
  # inverters. These are taken out, so that the net starts again from the
  # bypass mux.
  set output [net_driver [[[dict get $clusters 0] findITerm rst_n] getNet]]
  set inverted 0
  while {[repeater_kind [$output getInst]] ne ""} {
    if {[repeater_kind [$output getInst]] eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set output [net_driver [[repeater_input [$output getInst]] getNet]]
  }
  if {$inverted} {
    stage_error "the cluster rst_n pins see the core reset inverted"
  }
  set driver [$output getInst]
  set net [$output getNet]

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

  set cells [list $driver]
  foreach inst [$block getInsts] {
    if {[string match u_core_rst.* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] < 3} {
    stage_error "the core reset synchronizer was not found beside [$driver getName]"
  }

  # BRANCHES
  # One buffer for each cluster pin and one for the flops. Loads that took
  # the reset through an odd number of inverters get one inverter of their
  # own.
  set flop_net [reset_branch $net core_reset_flops $::reset_buffer cells]
  set inverted_net ""
  set flops 0
  foreach load $::reset_loads {
    lassign $load iterm polarity
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::cluster_cell} {
      $iterm connect [reset_branch $net core_reset_[$inst getName] $::reset_buffer cells]
    } elseif {$polarity} {
      if {$inverted_net eq ""} {
        set inverted_net [reset_branch $net core_reset_inverted $::reset_inverter cells]
      }
      $iterm connect $inverted_net
    } else {
      $iterm connect $flop_net
      incr flops
    }
  }

  # PLACES
  # The cells stand side by side in the row through the middle of the core.
  # Detailed placement moves them apart where they overlap.
  set core [$block getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts "Core reset: [llength $::reset_repeaters] repeaters removed, [llength $cells] cells at the middle of the hub, $flops loads on the flop branch"
}

proc net_driver {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    stage_error "the core reset net [$net getName] has no driving cell"
  }
  return $output
}

proc repeater_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp "^${::cell_prefix}(buf|clkbuf)_\\d+\$" $name]} {
    return buffer
  }
  if {[regexp "^${::cell_prefix}(inv|clkinv)_\\d+\$" $name]} {
    return inverter
  }
  return ""
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc collect_reset_loads {net polarity} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [repeater_kind $inst] {
      buffer {
        lappend ::reset_repeaters $inst
        collect_reset_loads [[repeater_output $inst] getNet] $polarity
      }
      inverter {
        lappend ::reset_repeaters $inst
        collect_reset_loads [[repeater_output $inst] getNet] [expr {!$polarity}]
      }
      default {
        lappend ::reset_loads [list $iterm $polarity]
      }
    }
  }
}

proc reset_branch {net name cell cells_name} {
  upvar $cells_name cells
  set block [ord::get_db_block]
  # The buffer and its net need different names, because a netlist that
  # flattens the two into one namespace cannot hold both.
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::cell_prefix$cell] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  [repeater_input $inst] connect $net
  [repeater_output $inst] connect $branch
  lappend cells $inst
  return $branch
}
