R15: the project's own checks on the routed top
===============================================

The routed top and cluster of the flow at commit 0d4b43d (the same top DEF
as commit 9efeb8e; the commit between them only drops the dates from the
GDS), copied aside and read with ``BUILD=``. Each target ran once.

Flat timing (``make flat-timing``), both levels linked flat with extracted
wires, setup at ss_100C_1v60 and hold at ff_n40C_1v95::

  PASS func ss_100C_1v60 setup: WNS 0.340 ns   (inside u_cluster1)
  PASS func ff_n40C_1v95 hold:  WNS 0.094 ns
  PASS shift ss_100C_1v60 setup: WNS 2.066 ns
  PASS shift ff_n40C_1v95 hold: WNS 0.094 ns
  BOUNDARY func ss setup into   0.485  u_xbar.u_read_bank0.data[23] -> u_cluster0/operand_q[279]
  BOUNDARY func ss setup out of 1.100  u_cluster2/tt_q[4] -> scan_out[8]

The top's shares of the cluster port budgets (functional mode, slow
corner), at the tightest port of each group:

==========  ======================  =====================  =====================
Cluster     Inputs (6.0 ns)         gr_data (4.5 ns)       Outputs (7.0 ns)
==========  ======================  =====================  =====================
u_cluster0  3.556, ``rst_n``        6.315, ``[1]``         3.642, ``gw_data[11]``
u_cluster1  5.457, ``op_slot[91]``  6.255, ``[1]``         4.196, ``gr_req_valid``
u_cluster2  3.503, ``rst_n``        5.838, ``[62]``        3.510, ``gw_addr[0]``
u_cluster3  5.841, ``op_slot[88]``  5.742, ``[1]``         3.703, ``gr_req_addr[9]``
==========  ======================  =====================  =====================

Every input and output leg is within its budget; the gr_data legs are not
(listed in ``signoff/pending``), while the flat slack at those ports is
+1.115 ns or more.

Clock tree (``make clock-tree-check``), every flop and SRAM clock pin of
both levels::

  ss_100C_1v60 late   srams 4.672-5.080, top flops 4.605-5.045,
                      cluster flops 4.624-5.152, all 17,206: insertion
                      4.605 to 5.152 ns, skew 0.547 ns    PASS
  ff_n40C_1v95 early  all: 1.485 to 1.706 ns, skew 0.222 ns      PASS

Bus plan (``make bus-plan-measure``, then ``make bus-plan-check``): the
tables of ``doc/bus_plan.rst`` were measured again on this layout; the
check then passed all 310 items, among them ``register_distance`` for
every macro (farthest read data register 28 um from its dout1 pin) and
``hub_tracks`` (1088 tracks against a share of 1090).
``make bus-plan-faults`` failed on both damaged copies as expected.

Floorplan and scan targets (``top-check-floorplan``,
``cluster-check-floorplan``): every item passed (aspect 1.002; 17 top
chains and 4 cluster chains, none ending on a synchronizer's first stage).
Scan shift through every chain (``top-scan-shift``, ``cluster-scan-shift``)
and the four-state check of the final top netlist (``xcheck-netlist``)
passed.

Against the layout of R09/R12: the flow now places a buffer beside each SRAM
write data pin (antenna), follows each dout1 net to its read data register
and moves the register beside the pin (DR-10), pads early cluster clock
pins (skew 0.547 ns, the flow's stage check had reached 0.77 to 0.93 ns on
the layouts in between) and repairs with a 0.25 ns margin after the tree.
