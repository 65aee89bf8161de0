R17: cluster laid out for a larger gr_data share of the top
===========================================================

A trial, not kept. The top's gr_data legs take 5.74 to 6.32 ns (R15) of the
4.5 ns that the specification's port budget gives them, and the cluster
meets 4.5 ns with +0.745 ns in the flow's timing of its final stage, so no
one split of the cycle holds for both layouts as they stand. The cluster
was laid out once more with the top's share of gr_data raised to 6.6 ns
(the cluster keeping 3.0 ns): the flow at commit 59f5807 with only that
``set_input_delay`` changed in a copy of ``constraints/emu_cluster.sdc``,
into a build folder of its own, ``NUM_THREADS=6``.

=========  ===========================  ===========================
Stage      Budget 4.5 ns (R13, R14)     Budget 6.6 ns (this trial)
=========  ===========================  ===========================
place      setup +0.482 ns              setup +0.122 ns
cts        setup +0.086 ns, 63.6%       setup +0.050 ns, 64.1%
route      no overflow, 0 violations    stopped: global routing
                                        congestion (GRT-0116)
=========  ===========================  ===========================

Global routing reported 99% of the die over what detailed routing can
fill, up to 148% near (607.3, 443.0) um, though the cells' area grew by
only 0.1%. The tighter gr_data paths moved the placement, and at 64%
utilization on met1 to met4 the cluster has little room to spare.

Outcome: the budget stays as the specification gives it, and the miss
stays listed in ``signoff/pending``. Closing it needs the cluster's core
sized again (a lower utilization) or a shorter return leg at the top;
neither was tried in this pass.
