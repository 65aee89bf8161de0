# CLOCK TREE
# The clock enters at the middle of the north edge, and the tree runs down
# the hub to the top's registers, the sixteen SRAM clock pins and the four
# cluster clock pins. The clusters' timing views carry their own insertion
# as clock tree paths, so the tree reaches each cluster pin early by that
# much.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
balance_block_clocks placement
check_clock_budget cts
