R08: the cluster's own clock tree
=================================

The tree builder gave the cluster of run R03 an insertion of 2.92 ns by its
view, against the 1.2 ns planned, and the top's registers waited for it
until 5.68 to 5.89 ns. Its tree had eight levels and 646 buffers:

::

  [INFO CTS-0017]     Max level of the clock tree: 8.
  [INFO CTS-0901]  Latency 2800.9 - 2881.0 ps, skew 80.2 ps, largest slew at a register 182.1 ps, wire 147251 um
  [WARNING CTS-0927] clk reaches a clock gate or divider 1767.3 ps before its last register.

Each row gate of the net-word file clocks one bit in each of the 64 lanes,
and the lanes lie side by side over the whole cluster. The 64 flops of a
gate spanned 650 by 450 um, so every gate stood 1.2 to 1.5 ns down the
tree, near the middle of the cluster, and needed three levels of buffers of
its own behind it. Trials on the placed cluster with the tree builder's own
options did not help. With gate copies and the builder's tree above them,
the best (``clkbuf_16`` alone) came to 2.4 to 2.7 ns with 0.29 ns of skew,
and another slew aim, a cap on the cluster diameter or a buffer distance
made the tree deeper.

The cluster now builds its tree itself (``flow/emu_cluster/clock.tcl``,
``flow/lib/clock_tree.tcl``): gate copies within 120 um of their flops,
buffers over groups of the ungated flops, an inverter root and four
inverter trunk cells, 64 leaves, then pads and sizes for balance. The
figures, on extracted wires at ss_100C_1v60 without a driving cell on clk:

===================  =====================  =====================
Item                 R03                    R08
===================  =====================  =====================
Flop clock arrival   2.82 to 2.91 ns (cts)  1.69 to 1.97 ns
View insertion       2.92 ns                1.97 ns
Clock cells          646 + 37 gates         354 + 834 gates
Route WNS / hold     +0.093 / +0.065        +0.167 / +0.078
Final utilization    62.0%                  64.3%
===================  =====================  =====================

=========  ======  ==========  =====  ======  ======  ======  ======
Stage      Cells   Cell area   Util.  WNS     TNS     Hold    Time
=========  ======  ==========  =====  ======  ======  ======  ======
place      26,028  237,288     57.8%  +0.483  0.000   n/a     32 s
cts        27,907  261,558     63.5%  +0.220  0.000   +0.054  44 s
route      28,233  265,352     64.3%  +0.167  0.000   +0.078  67 s
final      28,233  265,352     64.3%  +0.167  0.000   +0.078  14 s
=========  ======  ==========  =====  ======  ======  ======  ======

::

  Clock tree: 797 copies of the clock gates u_netfile.g_row*.u_gate.u_cell
  Clock tree: 898 flops in 177 groups
  Clock tree: root at the clk pin, 4 trunk cells, 64 leaves for 1011 loads
  Clock tree: 108 pads kept of 108, 576 steps down, flops clocked at 2.103 to 2.317 ns
  [INFO GRT-9010] 18388 gcell edges exceed the adjusted capacity by 29894 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.
  Routing: no DRC violation, every net routed

(The balance line is in the flow mode, with the buf_2 driving cell on clk.)

The skew inside the cluster rose from 0.09 to 0.28 ns, because the copies
and groups differ in load and a pad cannot add less than 0.2 ns. A first
balance that sized cells down to a slew of 0.25 ns at the slow corner left
165 flops over 0.15 ns at the typical one on extracted wires, so the bound
is now 0.17 ns. The slowest flop clock edge at tt_025C_1v80, from the
typical extraction rules, is 0.14 ns.

The final netlist is proved equal to the RTL in the checker's settled mode,
from the fourth clock edge on, because the copies' latches power up on their
own. Under the power-up claim the proof ended with 797 registers without a
partner.

Made with the RTL of commit 16ca728 and flow files not yet committed over
it. Not run: sign-off of this layout.
