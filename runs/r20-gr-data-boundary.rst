R20: where the gr_data budget was lost
======================================

An analysis of the layouts of R14 to R16 (flow commit 0d4b43d), made on
the flat parasitics of R15. Three figures of these layouts did not fit one
split of the cycle: the cluster met the 4.5 ns input delay on gr_data with
+0.748 ns (its flow timing), the top's legs took 5.742 to 6.315 ns (R15),
and the flat slack through the same ports was +1.115 ns or more.

Two sessions were compared port by port. The flat session of the flat
check (``scripts/flat_design.tcl``, func, ss_100C_1v60) reported the worst
path through each cluster's gr_data pins with ``report_checks -through``,
and a session of the cluster alone (its final netlist, its extracted SPEF
of R15, ``constraints/emu_cluster.sdc`` in func mode) reported the slack of
every gr_data input and the path from the ports named below with
``report_checks -from``. Both printed clock paths in full. Neither session
is part of the flow.

Per port the two layouts compose
--------------------------------

If the top's leg ends at the cell behind the pin and the cluster allows
4.5 ns plus its own slack there, the flat slack should be that sum less the
leg. On the worst leg of each cluster the prediction and flat timing agree
within 2 ps once five items are counted:

=========================================  ===========  ===========  ============  ===========
Item, ns                                   u_cluster0   u_cluster1   u_cluster2    u_cluster3
                                           gr_data[1]   gr_data[1]   gr_data[62]   gr_data[1]
=========================================  ===========  ===========  ============  ===========
top leg to the cell behind the pin         6.305        6.245        5.720         5.728
cluster alone: slack at 4.5 ns             3.040        3.040        2.264         3.040
prediction, 4.5 + slack - leg              1.235        1.295        1.044         1.812
reference register late, not mean          +0.104       +0.104       +0.104        +0.104
buf_2 drive at the pin (load part)         +0.026       +0.026       +0.037        +0.026
slower edge from the top's last repeater   -0.100       -0.111       -0.121        -0.125
capture clock, longer tree early-derated   -0.121       -0.133       -0.121        -0.127
common path credit (flat only)             +0.085       +0.146       +0.172        +0.146
sum                                        1.229        1.327        1.115         1.836
flat slack of the path                     1.230        1.328        1.115         1.837
=========================================  ===========  ===========  ============  ===========

Over all 256 gr_data ports the prediction lies between 0.12 ns above and
0.57 ns below flat timing. The cluster alone takes its clock through the
buf_2 of its constraints and flat timing through the top's tree, and each
counts from the cluster's own mean arrival.

Why the budget described neither layout
---------------------------------------

The budget is one number for the 64 ports of a group, so it must hold at
the top's worst port and at the cluster's worst port, which are different
ports. The top's longest legs run to gr_data[1] (6.3 ns, from a read data
register whose Q drives 0.194 pF in 2.03 ns, then the return multiplexer
and 2.8 mm of drive-2 repeaters), where the cluster needs 2.06 ns of its
5.1 ns. The cluster's longest input path starts at gr_data[52] (it needs
4.35 ns there), where the top's legs were 4.38 to 4.64 ns. Paired port by
port, every path passed; the top simply used the room the cluster left at
its short ports, and nothing held the top to its 4.5 ns, because the
layout tool times the legs through the cluster's view, which asks only
what each port needs.

Outcome: the boundary is defined once in the specification (Cluster port
budgets), with the reference and the edge-rate items above, and the top's
layout is held to its share (run R21).
