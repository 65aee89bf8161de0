# The top's constraints, and those of the CSR's reset synchronizer on pclk
# (release 2.0.1).
source constraints/emu_top.sdc

# ASYNCHRONOUS RESETS
# rst_n also reaches the CSR's APB side through a two-stage synchronizer on
# pclk (u_core_rst_pclk), whose release is bounded like that of presetn, by
# one pclk period. In view mode each synchronizer's release is timed from
# its own clock's edge, as for the other two, and the crossings between them
# through the pin are not paths.
if {$emu_mode eq "view"} {
    set_input_delay -clock pclk 0.0 -add_delay [get_ports rst_n]
    set_false_path -from [get_clocks clk] -through [get_ports rst_n] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports rst_n] -to [get_clocks clk]
} else {
    # The ECO stage reads these constraints on the routed derivative before
    # it adds the synchronizer.
    if {[llength [get_cells -quiet {u_core_rst_pclk.*}]] > 0} {
        set_max_delay -ignore_clock_latency $pclk_period -from [get_ports rst_n] -to [get_cells {u_core_rst_pclk.*}]
    }
}
