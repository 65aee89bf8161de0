source flow/lib/common.tcl

# One corner is loaded at a time, because a view written beside other
# corners takes the slow corner's clock-to-output.
set view $::env(EMU_VIEW)
set source_stage $::env(EMU_VIEW_STAGE)
if {$view ne "abstract"} {
  set corners [list $view]
  set setup_corner $view
  set hold_corner $view
} else {
  set corners [list $setup_corner]
}

read_stage $source_stage
if {$source_stage ni {floorplan place}} {
  set clock_tree_built 1
}
read_constraints

# ABSTRACT
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef

  # The abstract gives each input's gate area for the layer through which
  # the block reaches its gate (LAYER met4). The layout tool then counts the
  # gate only from that layer up, while the sign-off's antenna check counts
  # it on the pin's own layer too (run R12: met3 wires at cluster pins over
  # the ratio in sign-off alone). The level above lays out with this copy,
  # whose gate areas hold for every layer; sign-off reads the abstract.
  set file [open $stage_dir/$level.lef]
  set text [read $file]
  close $file
  set count [regsub -all -line {^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;} $text {\1 ;} text]
  if {$count == 0} {
    stage_error "no gate area with a layer in $stage_dir/$level.lef"
  }
  set file [open $stage_dir/${level}_flow.lef w]
  puts -nonewline $file $text
  close $file
  puts "Abstract: $count gate areas made to hold on every layer in ${level}_flow.lef"
  exit 0
}

# TIMING VIEW
# The constraints are read again on the wires, since port budgets count
# from the mean clock arrival that the wires change.
if {$source_stage in {route final}} {
  extract_parasitics -for_timing -ext_model_file [corner_rules $view]
} else {
  estimate_parasitics -placement
}
read_constraints
write_timing_model -corner $view -library_name ${level}_$view $stage_dir/${level}_$view.lib

# BUDGET VIEW
# The level above lays out with a copy of the view in which the setup of
# each budgeted input is its budget: data must reach the pin by the mean
# clock arrival at this level's registers plus the share that the level
# above has. Its repair then works on those legs against their share, not
# only until the whole path passes. Sign-off and the flat check read the
# view itself.
if {[llength $budget_view_inputs] == 0} {
  exit 0
}
set period [get_property [get_clocks clk] period]
set latency [mean_clock_arrival clk]
set file [open $stage_dir/${level}_$view.lib]
set lines [split [read $file] \n]
close $file
set pin ""
set setup ""
set tables 0
set budgeted {}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set setup ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set setup ""
  } elseif {[regexp {^\s*timing_type\s*:\s*setup_rising\s*;} $line]} {
    set setup ""
    foreach {pattern budget} $budget_view_inputs {
      if {[string match $pattern $pin]} {
        set setup [expr {$period - $budget_view_uncertainty - $budget - $latency}]
        dict set budgeted $pin $setup
        break
      }
    }
  } elseif {$setup ne "" && [regexp {^\s*(values\()?"[-0-9.,e]+"} $line]} {
    regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail
    set numbers [join [lmap number [split $numbers ,] {format %.5f $setup}] ,]
    set line $head$numbers$tail
    incr tables
  }
  lappend out $line
}
if {[dict size $budgeted] == 0} {
  stage_error "no input of $stage_dir/${level}_$view.lib matches $budget_view_inputs"
}
set file [open $stage_dir/${level}_budget_$view.lib w]
puts -nonewline $file [join $out \n]
close $file
puts [format "Budget view: mean clock arrival %.3f ns, setup of %d inputs set to %.3f ns (%d table rows)" \
  $latency [dict size $budgeted] [lindex [dict values $budgeted] 0] $tables]
