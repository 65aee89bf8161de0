# CORE GRID
# Rails follow the rows on the rail layer. Each entry of grid_straps is a
# layer with width, pitch and offset in um, and every layer is joined to the
# one below. The straps on supply_pin_layers become the block's supply pins.
# A level with macros defines macro_power_grid for their own grids.
proc build_power_grid {} {
  set_voltage_domain -name Core -power $::power_net -ground $::ground_net
  define_pdn_grid -name core -pins $::supply_pin_layers -starts_with POWER
  add_pdn_stripe -grid core -layer $::rail_layer -width $::rail_width -followpins

  set below $::rail_layer
  foreach strap $::grid_straps {
    lassign $strap layer width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -starts_with POWER
    add_pdn_connect -grid core -layers [list $below $layer]
    set below $layer
  }

  if {[llength [info procs macro_power_grid]] > 0} {
    macro_power_grid
  }
  pdngen
}
