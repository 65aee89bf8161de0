source flow/lib/common.tcl

read_stage cts
set clock_tree_built 1
read_constraints

# GLOBAL ROUTE
# Lower layers keep a share of their tracks free, because pin access on
# met1 and met2 takes more than the global router sees.
foreach {layer adjustment} $route_adjustments {
  if {[lsearch -exact [layers_in_range] $layer] >= 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
# A level may close layers to signal wires over its macros.
if {[llength [info procs close_layers_over_macros]] > 0} {
  close_layers_over_macros
}
global_route -congestion_report_file $stage_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Nets that the repairs touch are routed again at the end of the
# incremental session.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental

# CLOCK TREES ON GLOBAL ROUTES
# Placement estimates run a clock wire straight across an SRAM, round which
# the global route goes. A level with such wires evens its tree out again
# on the global routes, where the layout tool can.
if {$clock_repair_on_routes && [llength [info procs even_out_clock_trees]] > 0} {
  even_out_clock_trees
  estimate_parasitics -global_routing
}

# A level may balance the clocks of its hardened blocks against its own
# sinks on the global routes.
if {[llength [info procs balance_block_clocks]] > 0} {
  balance_block_clocks global_routing
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 0

# CHECKS
check_routed $stage_dir/drc.rpt
connect_supplies
check_supplies
check_endpoints

# The database is saved ahead of extraction, which drops the router's
# patches from it.
save_stage
extract_parasitics -for_timing -ext_model_file [corner_rules $setup_corner]
read_constraints
report_stage route 1

# A level may check its clock budget on the extracted wires.
if {[llength [info procs check_clock_budget]] > 0} {
  check_clock_budget route
}
