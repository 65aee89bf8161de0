set level $::env(EMU_LEVEL)
set build $::env(EMU_BUILD)
set EMU_MODE $::env(EMU_MODE)
set macro_lefs $::env(EMU_MACRO_LEFS)
set macro_libs $::env(EMU_MACRO_LIBS)
set stage_dir $build/$::env(EMU_STAGE)
file mkdir $stage_dir
set_thread_count $::env(NUM_THREADS)

source flow/lib/platform.tcl
# The layout stages read the cells' LEF from the run-time copy that the
# Makefile's macros target writes (the diode cell without gate area).
set cell_lefs [lreplace $cell_lefs 0 0 [file dirname $build]/macros/sky130_fd_sc_hd.lef]
source flow/lib/settings.tcl
source tools/layout.tcl
source flow/$level/setup.tcl
if {[info exists ::env(EMU_SETTINGS)] && $::env(EMU_SETTINGS) ne ""} {
  eval $::env(EMU_SETTINGS)
}

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

# LIBRARIES
# A macro Liberty path holds the word CORNER where the view exists for each
# corner (hardened blocks). Other macros give one view for every corner.
proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner [corner_liberty $corner]
    foreach liberty $::macro_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $liberty]
    }
  }
  set_extraction_rules_file [corner_rules $::setup_corner]
}

proc read_netlist {netlist} {
  read_libraries
  read_verilog $netlist
  link_design $::level
}

proc read_stage {stage} {
  read_libraries
  read_db $::build/$stage/$::level.odb
  set_layers
}

# CONSTRAINTS
# Warnings of the constraint reader are collected, so that a pattern that
# matches nothing stops the stage instead of scrolling past.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(EMU_SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^.*(STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0473|not found).*$} $messages]
  if {$unmatched > 0} {
    stage_error "$unmatched constraints match nothing in $::env(EMU_SDC)"
  }

  set_timing_derate -late [expr {1.0 + $::ocv_derate}]
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  foreach cell $::typical_only_macros {
    set_timing_derate -cell_delay -late [expr {1.0 + $::typical_only_derate}] [get_lib_cells */$cell]
    set_timing_derate -cell_delay -early [expr {1.0 - $::typical_only_derate}] [get_lib_cells */$cell]
  }
  set_max_fanout $::max_fanout [current_design]
  set_dont_use $::dont_use
}

proc set_layers {} {
  set_routing_layers -signal [join $::routing_layers -] -clock [join $::clock_layers -]
}

# CHECKS
proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set faults 0
  foreach {line count} [regexp -all -inline {There (?:are|is) (\d+) } $messages] {
    incr faults $count
  }
  if {$faults > 0} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $::stage_dir/unconstrained.rpt
    stage_error "$faults unconstrained or unclocked endpoints, see $::stage_dir/unconstrained.rpt"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    stage_error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "ERROR: $fault"
    }
    stage_error "[llength $faults] macro faults"
  }
  puts "Macros: [llength $macros] placed legally"
}

proc check_grid {} {
  foreach net [list $::power_net $::ground_net] {
    if {[catch {check_power_grid -net $net -error_file $::stage_dir/grid_$net.rpt} message]} {
      stage_error "supply net $net is not connected: $message"
    }
  }
}

# SUPPLIES
proc connect_supplies {} {
  foreach pin $::power_pins {
    add_global_connection -net $::power_net -pin_pattern "^${pin}$" -power
  }
  foreach pin $::ground_pins {
    add_global_connection -net $::ground_net -pin_pattern "^${pin}$" -ground
  }
  foreach {pattern net} $::macro_supplies {
    add_global_connection -net $net -pin_pattern $pattern
  }
  global_connect
}

# RESULTS
proc cell_area {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc report_stage {stage {hold 0}} {
  set reports $::stage_dir
  report_checks -path_delay max -corner $::setup_corner -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.rpt
  report_checks -path_delay max -corner $::setup_corner -group_path_count 200 -format end > $reports/$stage.setup_ends.rpt
  if {$hold} {
    report_checks -path_delay min -corner $::hold_corner -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/$stage.hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::fill_cells} {
      set used [expr {$used + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
  }

  set summary [open $reports/$stage.summary w]
  puts $summary "stage $stage"
  puts $summary "instances [llength [$block getInsts]]"
  puts $summary "cell_area_um2 [format %.0f [cell_area]]"
  puts $summary "core_area_um2 [format %.0f $core_area]"
  puts $summary "utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]"
  puts $summary "setup_slack_ns [format %.3f [sta::worst_slack -max]]"
  puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
  if {$hold} {
    puts $summary "hold_slack_ns [format %.3f [sta::worst_slack -min]]"
    puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
  }
  close $summary
  puts "Summary in $reports/$stage.summary"
}

proc save_stage {} {
  write_db $::stage_dir/$::level.odb
  write_verilog $::stage_dir/$::level.v
}

# ROUTING CHECKS
proc layers_in_range {} {
  lassign $::routing_layers lowest highest
  set inside 0
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $lowest} {
      set inside 1
    }
    if {$inside} {
      lappend layers [$layer getName]
    }
    if {[$layer getName] eq $highest} {
      set inside 0
    }
  }
  return $layers
}

proc check_routed {drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  if {$violations > 0} {
    stage_error "$violations router DRC violations, see $drc_report"
  }

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    stage_error "[llength $unrouted] nets are not routed, such as [lrange $unrouted 0 4]"
  }

  set opens [check_wiring]
  if {$opens > 0} {
    stage_error "$opens wiring faults (opens or dead ends) after routing"
  }
  puts "Routing: no DRC violation, every net routed"
}
