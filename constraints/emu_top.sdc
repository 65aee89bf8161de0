# EMU_MODE selects func, shift, flow or view. In flow mode the scan controls
# stay free, so the layout times and repairs the shift paths as well. The view
# mode is func without driving cells, for the level's timing views, since a
# driving cell on the clock port would count into every arc.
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

# CLOCKS
if {$emu_mode eq "shift"} {
    set clk_period 40.0
    set pclk_period 40.0
} else {
    set clk_period 9.6
    set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs carry 10% more.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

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
if {$emu_mode ne "view"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Sequencer, north edge
set seq_inputs [get_ports {seq_op_valid seq_op_bundle*}]
set seq_outputs [get_ports {seq_op_ready seq_busy seq_fail}]
set_input_delay {*}$core_side -max 4.3 $seq_inputs
set_input_delay {*}$core_side -min 0.0 $seq_inputs
set_output_delay {*}$core_side -max 5.0 $seq_outputs
set_output_delay {*}$core_side -min 0.0 $seq_outputs

# DMA neighbor, south edge
set dma_inputs [get_ports {dma_stim_valid dma_stim_data* dma_resp_ready}]
set dma_outputs [get_ports {dma_stim_ready dma_resp_valid dma_resp_data*}]
set_input_delay {*}$core_side -max 3.8 $dma_inputs
set_input_delay {*}$core_side -min 0.0 $dma_inputs
set_output_delay {*}$core_side -max 4.3 $dma_outputs
set_output_delay {*}$core_side -min 0.0 $dma_outputs

# APB, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 8.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max 8.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# Scan chains 0 to 15 run on clk and chain 16 on pclk. The tester's budget
# is a quarter of the shift period each way.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set scan_budget [expr {$clk_period / 4.0}]
set_input_delay {*}$core_side -max $scan_budget $scan_core_in
set_input_delay {*}$core_side -min 0.0 $scan_core_in
set_output_delay {*}$core_side -max $scan_budget $scan_core_out
set_output_delay {*}$core_side -min 0.0 $scan_core_out
set_input_delay {*}$apb_side -max [expr {$pclk_period / 4.0}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_side -max [expr {$pclk_period / 4.0}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[16]}]
if {$emu_mode eq "flow"} {
    set_input_delay {*}$core_side -max 4.0 [get_ports scan_en]
    set_input_delay {*}$core_side -min 0.0 [get_ports scan_en]
    # Flow mode only: scan_mode is a static select that the tester sets
    # before any clock runs, so the layout times the functional reset path.
    set_case_analysis 0 [get_ports scan_mode]
    # Flow mode only: both sign-off modes hold scan_en constant, and its
    # clk-based delay would otherwise meet the clk to pclk crossing bound at
    # the pclk chain.
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}

# ASYNCHRONOUS RESETS
# Both reset pins are asserted asynchronously and released through a
# two-stage synchronizer, so their paths get a bound instead of a budget.
if {$emu_mode eq "view"} {
    # View mode only: an arc of a timing view counts from the level's clock
    # pin, which a bound that ignores clock latency cannot express. Each
    # release is timed from its own clock's edge instead, so the view gives
    # the synchronizer's recovery check as seen at the pins.
    set_input_delay -clock clk 0.0 [get_ports rst_n]
    set_input_delay -clock pclk 0.0 [get_ports presetn]
} else {
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
}
# The synchronizers take a release at any time, so no removal is timed.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# The CSR handshake holds its data stable while the request or acknowledge
# is high, so each crossing gets one period of the faster clock.
set_max_delay -ignore_clock_latency 9.6 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 9.6 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
