# MACROS BY NAME
# SRAMs are known by the bank and half in their hierarchical names, and
# clusters by their index, so that the leaf names of the wrappers do not
# matter.
proc emu_srams {} {
  set srams [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_cell && [regexp {u_bank(\d)\W+u_sram_(lo|hi)} [$inst getName] -> bank half]} {
      dict set srams $bank,$half $inst
    }
  }
  return $srams
}

proc emu_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::cluster_cell && [regexp {u_cluster(\d)} [$inst getName] -> index]} {
      dict set clusters $index $inst
    }
  }
  return $clusters
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PIN EDGES
# The edge of a placed instance that a box lies nearest to, and the edge on
# which all signal pins matching a pattern lie.
proc box_side {inst x_min y_min x_max y_max} {
  set box [$inst getBBox]
  set gaps [list \
    west [expr {$x_min - [$box xMin]}] \
    east [expr {[$box xMax] - $x_max}] \
    south [expr {$y_min - [$box yMin]}] \
    north [expr {[$box yMax] - $y_max}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

proc iterm_side {inst iterm} {
  set pin [$iterm getBBox]
  return [box_side $inst [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
}

proc pin_side {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [string match $pattern [$mterm getName]]} {
      lappend pins [$iterm getBBox]
    }
  }
  if {[llength $pins] == 0} {
    stage_error "[$inst getName] has no pin $pattern"
  }
  return [box_side $inst \
    [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]] \
    [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]] \
    [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]] \
    [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]]
}
