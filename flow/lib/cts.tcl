source flow/lib/common.tcl

read_stage place
read_constraints
estimate_parasitics -placement

# CLOCK TREE
set_placement_padding -masters $tie_cell -left 1 -right 1
source flow/$level/clock.tcl

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the clocks are propagated and the wires
# estimated.
estimate_parasitics -placement
set clock_tree_built 1
read_constraints
report_clock_skew > $stage_dir/cts.skew.rpt
report_clock_latency > $stage_dir/cts.latency.rpt

# REPAIR
# A tree may add loads to data nets (the enables of copied clock gates), so
# slew and load are repaired ahead of timing.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# CHECKS
connect_supplies
check_supplies
check_endpoints

estimate_parasitics -placement
report_stage cts 1
save_stage
