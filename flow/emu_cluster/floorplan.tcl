# OUTLINE
core_from_cell_area $core_utilization $placement_allowance $core_aspect $core_margin

# PINS
place_pins_on_edge $pin_edge $pin_layers $pin_order
