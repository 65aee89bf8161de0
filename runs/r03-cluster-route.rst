R03: cluster at 58% placed utilization, routed
==============================================

At depth 37 the outline came to 874 x 487 um of core (die 882.14 x 496.32
um) and placement landed at 57.8%. Clock tree, route and final followed:

=========  ======  ==========  =====  ======  ======  ======
Stage      Cells   Cell area   Util.  WNS     TNS     Hold
=========  ======  ==========  =====  ======  ======  ======
place      26,028  237,288     57.8%  +0.483  0.000   n/a
cts        27,298  251,745     61.2%  +0.077  0.000   +0.011
route      27,524  255,294     62.0%  +0.093  0.000   +0.065
final      27,524  255,294     62.0%  +0.094  0.000   +0.065
=========  ======  ==========  =====  ======  ======  ======

::

  [INFO GRT-0012] Found 77 antenna violations. ... Found 0 antenna violations.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-9905] check_wiring: 0 faults.
  [INFO CTS-0901]  Latency 2800.9 - 2881.0 ps, skew 80.2 ps

The route stage was seen to stop on a bad input twice: one router iteration
left 648 violations, and a deleted scan_en wire gave an unrouted net. Each
exited non-zero without a stamp. The final netlist was proved equal to the
RTL.

Open: the clock insertion of 2.88 ns is far over the 1.2 ns planned for the
cluster, because each row clock gate of the file drives 64 flops spread over
the whole width. The top's registers then arrive at 5.68 to 5.86 ns against
the 6.0 ns cap. Sign-off was not run on this layout.
