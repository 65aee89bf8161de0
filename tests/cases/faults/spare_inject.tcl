source flow/lib/platform.tcl
set_thread_count $::env(NUM_THREADS)
set macro_lefs [expr {[info exists ::env(EMU_MACRO_LEFS)] ? $::env(EMU_MACRO_LEFS) : ""}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[file extension $::env(EMU_CHECK_DB)] eq ".odb"} {
  read_db $::env(EMU_CHECK_DB)
} else {
  read_def $::env(EMU_CHECK_DB)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc spare {group cell} {
  set inst [$::block findInst "g_spare\\\[$group\\\].u_group.$cell"]
  if {$inst eq "NULL"} {
    error "no spare cell $cell in group $group"
  }
  return $inst
}

# The layout keeps every spare cell but the flops, the tie nets and the
# reset tree from changes, so the mark is lifted for the change and set
# again.
proc untouched {objects script} {
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects mark $kept {
    $object setDoNotTouch $mark
  }
}

proc tie_nets {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
}

proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc shift {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $::units)}] [expr {$y + round($dy * $::units)}]
  $inst setPlacementStatus FIRM
}

# The synthesized gate nearest to INST, with an input A on a net that a
# gate of the netlist drives.
proc nearest_gate {inst} {
  lassign [$inst getLocation] x y
  set best {}
  foreach other [$::block getInsts] {
    if {![regexp {^_[0-9]+_$} [$other getName]] || [[$other getMaster] isSequential] || \
        [set pin [$other findITerm A]] eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [lmap iterm [[$pin getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $driver] != 1 || ![regexp {^_[0-9]+_$} [[[lindex $driver 0] getInst] getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq {}} {
    error "no gate near [$inst getName]"
  }
  return [lindex $best 1]
}

# FAULTS
switch $::env(EMU_FAULT) {
  moved {
    shift [spare 5 u_inv2_0] 20 0
  }
  swapped {
    set gate [spare 6 u_nand2_0]
    untouched [list $gate] {
      $gate swapMaster [[ord::get_db] findMaster ${cell_prefix}nand2_2]
    }
  }
  removed {
    set gate [spare 7 u_xor2]
    untouched [tie_nets $gate] {
      $gate setDoNotTouch 0
      odb::dbInst_destroy $gate
    }
  }
  output-used {
    set inverter [spare 8 u_inv2_0]
    rewire [[nearest_gate $inverter] findITerm A] [[$inverter findITerm Y] getNet]
  }
  buffer-used {
    # Named as the repairs name their buffers, so the reach item leaves it out.
    set flop [spare 13 u_flop_0]
    set output [[$flop findITerm Q] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${cell_prefix}buf_2] rebuffer_spare_fault]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block rebuffer_spare_fault_net]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        rewire $iterm $buffered
      }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $buffered
    rewire [[nearest_gate $flop] findITerm A] $buffered
  }
  tie-moved {
    set gate [spare 9 u_nand2_1]
    set other [[nearest_gate $gate] findITerm A]
    untouched [concat [list $gate] [tie_nets $gate]] {
      rewire [$gate findITerm A] [$other getNet]
    }
  }
  unrouted {
    set net [[[spare 12 u_tie] findITerm LO] getNet]
    untouched [list $net] {
      odb::dbWire_destroy [$net getWire]
    }
  }
  off-chain {
    [[spare 10 u_flop_1] findITerm $scan_data_pin] disconnect
  }
  off-clock {
    set flop [spare 11 u_flop_0]
    set reset [[$flop findITerm RESET_B] getNet]
    untouched [list $reset] {
      rewire [$flop findITerm CLK] $reset
    }
  }
  group-moved {
    foreach inst [$block getInsts] {
      if {[string match {g_spare\\\[0\\\].u_group.u_*} [$inst getName]]} {
        shift $inst 0 200
      }
    }
  }
  default {
    error "unknown fault $::env(EMU_FAULT)"
  }
}
write_db $::env(EMU_FAULT_DB)
