# FLOORPLAN
# The pin edge faces the hub. Its length follows from the planned outline of
# about 900 x 500 um, with the 500 um edge on the hub.
set core_aspect [expr {500.0 / 900.0}]
set routing_layers {met1 met4}
set clock_layers {met3 met4}
set pin_edge east
set pin_layers {met3}
set pin_order {op_slot* op_delay* op_valid clk rst_n gr_req_* gr_data* gw_* scan_*}

# POWER GRID
set grid_straps {{met4 1.6 40.0 20.0}}
set supply_pin_layers {met4}

# SCAN
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
}

# BUDGET VIEW
# Inputs that the top's layout sees at the top's share of the cycle
# (Urbana-EMU specification, Cluster port budgets), and the setup
# uncertainty that the top's constraints take off that share.
set budget_view_inputs {gr_data* 4.5}
set budget_view_uncertainty 0.3
