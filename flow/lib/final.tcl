source flow/lib/common.tcl

read_stage route
set clock_tree_built 1
read_constraints

# ECO
source flow/$level/eco.tcl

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

# A level may check its clock budget on the extracted wires.
if {[llength [info procs check_clock_budget]] > 0} {
  check_clock_budget final
}
