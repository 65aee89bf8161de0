# EMU_MODE selects func, shift, flow or view. In flow mode the scan controls
# stay free, so the layout times and repairs the shift paths as well. The view
# mode is func without driving cells, for the partition's timing views, since
# a driving cell on the clock port would count into every arc.
if {[info exists ::env(EMU_MODE)]} {
    set emu_mode $::env(EMU_MODE)
} elseif {[info exists ::EMU_MODE]} {
    set emu_mode $::EMU_MODE
} else {
    set emu_mode func
}
if {$emu_mode ni {func shift flow view}} {
    error "EMU_MODE must be func, shift, flow or view, not $emu_mode"
}

# CLOCK
if {$emu_mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 9.6
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
if {$emu_mode in {func view}} {
    # Functional mode: no shift and no reset bypass.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$emu_mode eq "shift"} {
    # Shift mode: the tester holds both controls high.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set data_inputs [get_ports {op_valid op_slot* op_delay* gr_data*}]
set data_outputs [get_ports {gr_req_* gw_*}]
if {$emu_mode ne "view"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top's registers and wires take these shares of the cycle. The cluster
# keeps the rest: 3.6 ns for the slot, 5.1 ns for returning read data and
# 2.6 ns from its port registers to the outputs.
set_input_delay {*}$outside -max 6.0 [get_ports {op_valid op_slot* op_delay*}]
set_input_delay {*}$outside -max 4.5 [get_ports gr_data*]
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 7.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# The synchronized core reset comes from a register of the top, so its
# release is timed like data.
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN
if {$emu_mode in {shift flow}} {
    set_input_delay {*}$outside -max 6.0 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
}
set_input_delay {*}$outside -max 6.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
