# OUTLINE
initialize_floorplan -rows $cluster_rows -sites $cluster_sites -core_space $core_margin -site $site
make_tracks

# PINS
place_pins_on_edge $pin_edge $pin_layers $pin_order
