source flow/lib/platform.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set EMU_MODE $::env(EMU_MODE)
file mkdir $out
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The cell library comes first, because it sets the units. Macros follow
# with their own Liberty views (SRAMs, hardened blocks).
read_liberty [corner_liberty $setup_corner]
foreach liberty $::env(SYNTH_MACRO_LIBS) {
  read_liberty $liberty
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_dont_use [concat $dont_use $dont_use_synthesis]

# SOURCES
set options {}
foreach parameter $::env(SYNTH_PARAMS) {
  lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# REGISTERS
# Every register of the RTL keeps its own flop, in the polarity that the RTL
# stores, so that sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The constraints source the port-budget helper of the sign-off install,
# which the reader may open only from a folder named here.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ${cell_prefix}sdlclkp*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_register_record $out/synth_registers.tsv

set file [open $out/synth_count.txt w]
puts $file "cells [llength [get_cells *]]"
puts $file "flops [llength [all_registers]]"
close $file
