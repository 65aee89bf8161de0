# CLOCK TREE
# Each row gate of the net-word file clocks one bit in each of the 64 lanes,
# and the lanes are spread over the whole cluster. Behind a single gate the
# tree builder needs three levels of buffers across the die for 64 flops,
# and its tree came to eight levels and 2.9 ns. The gates are copied
# instead, so that each copy clocks the flops of its row within about
# 120 um, and a root, four trunk cells and the leaves above the copies are
# built here.
source flow/lib/clock_tree.tcl
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]

split_clock_gates u_netfile.g_row*.u_gate.u_cell 120 10
group_clock_flops $clock_net 120 10 clkbuf_4
build_clock_trunk clk clkinv_16 4 clkinv_16 16 clkbuf_16
detailed_placement

# The standing tree is kept, and its upper nets get the wider routing rule.
clock_tree_synthesis -keep_tree

# BALANCE
# A pad adds about 0.2 ns at ss_100C_1v60. The slew bound applies to the
# placement estimate at the slow corner. Extracted at the typical corner the
# flops' clock edges came to up to 0.92 of it (156 ps at four pins in run
# R11 under a bound of 0.17 ns), so 0.14 ns keeps them under the 0.15 ns
# that sign-off allows.
set clock_tree_built 1
read_constraints
balance_clock_tree $clock_net clkbuf_2 0.2 {{sdlclkp_4 sdlclkp_2 sdlclkp_1} {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1}} 0.14
detailed_placement
