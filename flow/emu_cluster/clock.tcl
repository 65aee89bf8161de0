# CLOCK TREE
# The cluster's own tree is planned at 1.2 ns of the 6.0 ns insertion budget,
# so its skew bound is kept tight rather than its depth.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew
