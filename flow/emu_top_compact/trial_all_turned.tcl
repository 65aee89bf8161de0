source flow/emu_top_compact/derivative.tcl

# All four clusters turned from the stock turns: the request pins of each
# cluster at the end of its pin edge away from the line between the
# cluster rows, and its dispatch pins beside that line.
set cluster_orientations {0 MX 1 R0 2 R180 3 MY}
