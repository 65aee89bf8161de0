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
