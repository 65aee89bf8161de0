# FLOORPLAN
set core_utilization 58          ;# placed utilization, percent of the core

# Taps added 4.0% and the repairs of placement 9.4 to 9.8% to the cluster's
# cells after the scan swap, at 53 to 54% of the core before placement.
set placement_allowance 1.135    ;# placed cells and taps over the scan netlist

set core_aspect 1.0              ;# core height over width
set core_margin 4.0              ;# um from core to die on every side
set routing_layers {met1 met5}
set clock_layers {met3 met5}
set pin_edge east
set pin_layers {met3}
set pin_order {*}
set tap_distance 14
set macro_halo {10 10}

# POWER GRID
set rail_layer met1
set rail_width 0.48
set grid_straps {{met4 1.6 40.0 20.0}}  ;# layer, width, pitch, offset in um
set supply_pin_layers {met4}

# SCAN
# Each chain is a clock, a source (port or net) and a sink (a port, or
# INSTANCE/PIN for the scan input of a hardened block). No chain ends on a
# flop that matches scan_no_end, to keep a synchronizer's first stage off
# the scan output.
set scan_chains {}
set scan_enable scan_en
set scan_no_end {*sync*}
set scan_rows_per_chain 8

# TIMING
set ocv_derate 0.05
set max_fanout 20
set typical_only_macros {}       ;# lib cells with a typical view alone
set typical_only_derate 0.10

# VIEWS
set budget_view_inputs {}        ;# {PATTERN BUDGET ...}: see views.tcl
set budget_view_uncertainty 0.0

# PLACEMENT
set place_density 0.70
set place_seed 1
set setup_margin 0.0

# CLOCK TREE
set clock_max_skew 0.15
set clock_sink_cluster 20
set hold_margin 0.05

# ROUTING
set clock_repair_on_routes 0     ;# even out clock trees on the global routes
set route_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.15 met5 0.1}
set antenna_margin 30
set route_end_iteration 64
