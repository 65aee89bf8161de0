# THE SPARE DERIVATIVE
# The 2.0 derivative's settings, with the spare cluster's views in all four
# places and spare cell groups of the top's own.
source flow/emu_top_compact/derivative.tcl

# SPARE CELLS
# The groups' places keep every logic cell of the 2.0 derivative within
# 85 um of a group (doc/spare_cells.rst, Places). No group cell goes into
# an SRAM's halo or into the strip of five rows beside each of its pin
# edges, which holds the SRAM pin drivers.
source flow/lib/spare.tcl
source flow/emu_top_compact_spare/places.tcl

proc spare_keepout_boxes {} {
  lassign $::macro_halo halo_x halo_y
  set boxes {}
  dict for {key sram} [emu_srams] {
    lappend boxes [sram_keepout $sram $halo_x $halo_y [expr {5 * 2.72}]]
  }
  return $boxes
}
