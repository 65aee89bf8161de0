source flow/lib/common.tcl
source flow/lib/scan.tcl

read_stage floorplan
read_constraints

# FIRST PLACEMENT
# A quick placement without timing gives the flops the places by which the
# chains are ordered.
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
scan_stitch

# TIMED PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# REPAIR
estimate_parasitics -placement
repair_design
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# CHECKS
connect_supplies
check_supplies
check_endpoints

estimate_parasitics -placement
report_stage place
save_stage
write_def $stage_dir/$level.def
