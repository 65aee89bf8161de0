source flow/emu_top_compact/setup.tcl

# Trial a crowded the south cluster channel on the west side, where the APB
# pins reached past the channel beside cluster 1 and the channel carried
# their wires with the port 0 controls and the outer SRAM's buses. The pins
# now run from the channel down the bank block's die-edge channel, and the
# channel takes the 25.9 um that the north row's snap to the met5 strap
# pitch left over.
set cluster_channel(south) 85.0
set west_pins_clear_of_clusters 1
