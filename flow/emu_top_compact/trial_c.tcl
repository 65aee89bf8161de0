source flow/emu_top_compact/trial_b.tcl

# In trial b the die-edge channels hold only the driver chains of the six
# port 1 control pins of each SRAM, in the five-row strip beside them. A
# channel of 20 um keeps that strip and its halo (16.3 um) and still holds
# a row of taps.
set die_edge_channel 20.0
