# MACROS
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set cluster_cell emu_cluster
set macro_supplies {^vccd1$ VPWR ^vssd1$ VGND}
set typical_only_macros [list $sram_cell]
source flow/emu_top/macros.tcl

# FLOORPLAN
# The halo is one row deep, so that the drivers of the SRAM address pins
# stand within a few um of them, where wire still costs little edge rate.
set macro_halo {2.76 2.72}

# POWER GRID
source flow/emu_top/pdn.tcl

# PLACEMENT
source flow/emu_top/sram_drivers.tcl
source flow/emu_top/reset_tree.tcl

# SCAN
# Chain 4c+i runs through a segment of the top's clk flops into chain i of
# cluster c. The chains are listed from north to south, because the flow
# hands out bands of flops from the north in this order.
set scan_chains {}
foreach cluster {0 2 1 3} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 * $cluster + $chain}]
    lappend scan_chains [list clk "scan_in\[$index\]" "u_cluster$cluster/scan_in\[$chain\]"]
  }
}
lappend scan_chains {pclk scan_in[16] scan_out[16]}

# TIMING
# Repair after the clock tree aims 0.25 ns past zero. Sign-off read the
# gr_data legs 0.09 ns below the flow's final slack (+0.077 against +0.169
# ns, on the layout of commit f4555c6 with the read data registers beside
# the SRAMs), and repair with no margin left the last buffer of a leg at
# drive 2 into 74 fF. Placement keeps no margin: repair with one there
# moved loads of three seq_op_bundle ports off their port buffers, which
# sign-off's port buffer check then failed. Scripts that read this file
# outside a stage (the project's checks) repair nothing.
if {[info exists ::env(EMU_STAGE)] && $::env(EMU_STAGE) ni {floorplan place}} {
  set setup_margin 0.25
}

# The routed top is repaired once more on its extracted wires (eco.tcl),
# to this margin.
set eco_setup_margin 0.1

# CLOCK TREE
# The budget of both levels: the latest arrival at a flop or SRAM clock pin,
# and the spread of those arrivals, at ss_100C_1v60 with the late derate.
set clock_insertion_limit 6.0
set clock_skew_limit 0.8
source flow/emu_top/clock_budget.tcl

# ROUTING
# The clock wires to the read data registers and clock pins of the outer
# SRAMs cross the inner SRAMs in the estimate and go round them when routed.
set clock_repair_on_routes 1
