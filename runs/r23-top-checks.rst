R23: the project's own checks on the kept layouts
=================================================

The routed cluster of R14 and the top of R21, as the flow at commit
1a65e26 builds them (build folder of the working tree, ``NUM_THREADS=3``
and ``FLAT_THREADS=3``, while the top's sign-off of R22 ran beside them).
Each target ran once, in this order, with the seconds it took:

=============================  ======  =====
Target                         Result  s
=============================  ======  =====
``flat-timing``                pass    71
``clock-tree-check``           pass    32
``flat-timing-faults``         pass    40
``clock-tree-check-faults``    pass    23
``handoff``                    pass    5
``handoff-faults``             pass    50
``top-check-floorplan``        pass    0
``cluster-check-floorplan``    pass    1
``check-floorplan-faults``     pass    10
``top-scan-shift``             pass    15
``cluster-scan-shift``         pass    8
``scan-shift-faults``          pass    46
``xcheck``                     pass    0
``xcheck-netlist``             pass    1
``xcheck-faults``              pass    1
``bench-four-state``           pass    17
``top-equivalence``            pass    6
``cluster-equivalence``        pass    1
=============================  ======  =====

``handoff`` had been built by ``make`` just before and only checked its
stamps. ``cluster-equivalence`` found its stamp up to date, since the
cluster has not changed since R14. The bus plan was measured again and
checked on the same layout (``bus-plan-measure``, ``bus-plan-check`` and
``bus-plan-faults``): all 310 items pass, the hub cut takes 1067 tracks of
its share of 1090, and both damaged copies fail as they must.

Flat timing, both levels linked flat with extracted wires::

  PASS func ss_100C_1v60 setup: WNS 0.297 ns   (dma_resp_ready to an SRU clock gate)
  PASS func ff_n40C_1v95 hold:  WNS 0.103 ns
  PASS shift ss_100C_1v60 setup: WNS 2.139 ns
  PASS shift ff_n40C_1v95 hold: WNS 0.103 ns
  BUDGET ... u_cluster0 gr_data 64 ports, top leg 4.274 of 4.5 ns, budget slack 0.226

The timing views against flat timing::

  PASS ss_100C_1v60 setup: the view of emu_cluster is within 0.010 ns of flat timing, at most +0.004 ns at u_cluster3/gr_data[55] (fall)
  PASS ss_100C_1v60 setup: the view of emu_top is within 0.010 ns of flat timing, at most +0.000 ns at seq_op_bundle[255] (fall)
  PASS ff_n40C_1v95 hold: the view of emu_cluster is within 0.010 ns of flat timing, at most -0.000 ns at u_cluster2/op_slot[37] (fall)
  PASS ff_n40C_1v95 hold: the view of emu_top is within 0.010 ns of flat timing, at most +0.000 ns at apb_psel (rise)

Clock tree over every flop and SRAM clock pin of both levels: insertion
4.608 to 5.120 ns and skew 0.512 ns at ss_100C_1v60, 1.491 to 1.701 ns and
0.210 ns at ff_n40C_1v95. Scan shift: 17 chains, 3241 shifts at 40 ns at
the top, and 4 chains, 2467 shifts at the cluster. Equivalence of the
routed top against the RTL: ``Verdict: EQUIVALENT (exit 0)``.

The figures and tables are in ``doc/timing.rst`` (Results) and
``doc/bus_plan.rst``. Nothing failed. Not run here: the typical corner in
flat timing, and the comparison of the views in shift mode.
