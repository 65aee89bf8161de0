source flow/lib/common.tcl
source flow/lib/outline.tcl
source flow/lib/pdn.tcl
source flow/lib/macro_floorplan.tcl
source flow/lib/scan.tcl

read_netlist $build/synth/$level.v
read_constraints

# SCAN FLOPS
# The flops are swapped before the outline, so that a core sized from the
# cell area counts the scan twins.
scan_swap

# OUTLINE, MACROS AND PINS
# A level's settings may name another floorplan script, as the trials of
# a derivative do.
if {![info exists floorplan_script]} {
  set floorplan_script flow/$level/floorplan.tcl
}
source $floorplan_script
set_layers

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# POWER GRID
connect_supplies
build_power_grid

# SPARE CELLS
# A level with spare cell groups places and fixes them on the grid's rows,
# ahead of placement.
if {[llength [info procs place_spare_groups]] > 0} {
  place_spare_groups
}

# CHECKS
check_macros
check_supplies
check_grid

report_stage floorplan
save_stage
