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

# LEVEL CELLS
# A level may move and add cells on the timed placement, ahead of repair:
# the cells at the SRAM pins and the branches of a reset tree.
if {[llength [info procs place_sram_drivers]] > 0} {
  place_sram_drivers
}
if {[llength [info procs place_reset_tree]] > 0} {
  place_reset_tree
}

# PORT BUFFERS
# Sign-off wants a cell of our own between every switching port and the
# logic, and repair leaves a port that already meets its limits alone.
buffer_ports -inputs -outputs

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
