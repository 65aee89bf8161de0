# CLOCK TREES ON GLOBAL ROUTES
# The route stage calls this once the global routes are estimated, for a
# level that asks for it. The layout tool evens out a standing tree on those
# wires, by skew alone.
proc even_out_clock_trees {} {
  repair_clock_tree -no_timing -judge_by skew -max_skew $::clock_max_skew -rounds 4
}
