# SETUP REPAIR ON THE EXTRACTED WIRES
# The global routes read the read data legs about 0.4 ns faster than the
# extracted wires do, so legs that repair left at its margin on the global
# routes fall short once routed. Setup is repaired once more on the
# extracted wires, and every net whose cells were added, resized or moved
# is routed again.
extract_parasitics -for_timing -ext_model_file [corner_rules $setup_corner]
read_constraints

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Takes the wires off every signal net of a cell that is new or differs
# from BEFORE, and returns the count of those nets.
proc unroute_changed {before} {
  set nets {}
  foreach {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

set routed_cells [cell_states]
global_route -start_incremental

# A level may repair slew and load on the extracted wires as well.
if {[llength [info procs repair_routed_design]] > 0} {
  repair_routed_design
}

repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement
set changed [unroute_changed $routed_cells]
puts "ECO: $changed nets of repaired cells to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt

# With no net changed, the routed database stays as it is. The antenna
# repair of the route stage is not run again: on the global routes of a
# routed top it finds hundreds of nets that the detailed routes do not
# break, and its diodes would reroute them all. The detailed router
# repairs the antennas of the nets that it routes.
if {$changed > 0} {
  detailed_route -output_drc $stage_dir/drc_eco.rpt -droute_end_iter $route_end_iteration -verbose 0
  check_routed $stage_dir/drc_eco.rpt
}
