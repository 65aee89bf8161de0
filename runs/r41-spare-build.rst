R41: first build of the spare levels of release 2.1
===================================================

The spare cluster (``emu_cluster_spare``) and a first spare top
(``emu_top_compact_spare``) were built in ``build/spare`` by ``make spare``
at 8 threads. The cluster figures below are from its layout at commit
eb46f4f (GDS md5 bd9dc870, the same in a second build folder). The top
figures are from its layout at commit b2c8ba6 with the cluster of that
commit.

Spare cluster
-------------

The cluster holds 40 groups of 22 cells (880 cells, 7,707 um2) on a grid
over its core, in the 1.0 outline. ``make spare-footprint`` finds the size
(882.14 by 496.32 um with its origin) and all 268 pins of the 1.0 abstract.

Two faults were found and fixed on the way:

- The spare flops spread reset pins over the whole core, and repair
  buffered rst_n as a chain of twelve buffers: recovery at the far flops
  was 0.24 ns late. A tree of plain buffers came to seventeen stages, 0.52
  ns late, because repair buffers long wires about every 70 um. The reset
  is now built like the clock's trunk (an inverter at the pin, one in each
  quarter, leaves of at most 16 loads) and kept out of repair. Its worst
  recovery path then had +1.3 ns.
- Sign-off's clock slew check failed on 7 pins (192 ps at tt against
  150): three flops behind a clock gate copy that spans 185 um and the
  spare flops of one flop group. The final stage now upsizes or splits
  such drivers and reroutes their nets (30 drivers, 127 nets).

======================================  ================  ==================
Figure                                  Flow, final       Sign-off
======================================  ================  ==================
Placed utilization                      59.5% (place)     not measured
Setup at ss / hold at ff                +0.108 / +0.052   +0.201 / +0.031 ns
Clock latency / skew at ss              not measured      2.225 / 0.329 ns
Clock slew at tt                        not measured      passes (150 ps)
Largest distance, logic cell to group   91.2 um (own)     not a sign-off item
======================================  ================  ==================

A whole sign-off run on the layout of b2c8ba6 passed 27 checks and failed
clocks (the slew above) and record. On the layout of eb46f4f sign-off was
run with ``--only clocks,slack,electrical,equiv,drc``, and each passed. The
whole run, ``--record`` and ``--release`` were not made on it.

``make spare-check-cluster`` passes every item on it, and
``make spare-check-faults`` fails each of its ten bad copies as it must.

Spare top
---------

The top was built with 120 groups (118 on clk, 2 on pclk) placed from a
cover of the 2.0 derivative's logic cells at 85 um. It reached its final
stage with setup +0.234 and hold +0.108 ns in the flow, but the own check
fails reach: 1,087 logic cells lie more than 100 um from a group (largest
201.7 um), because the placement with the groups in it spreads the logic
further than the 2.0 placement did. A second cover on that placement at 90
um adds 30 groups, and one of them found no free place at the floorplan
stage, so the top stays at 120 groups and reach stays open.
Sign-off was not run on the top.

The cluster's layout is ``runs/emu_cluster_spare.png``.
