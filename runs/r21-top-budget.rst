R21: the top held to its gr_data share
======================================

The second attempt at the gr_data budget, after R17 and the analysis of
R20. The cluster stays as signed off in R14 (its DEF, GDS and views are
unchanged byte for byte). The top was laid out five times with the flow at
the commits named below, ``NUM_THREADS`` 3 to 8 (the flow gives the same
layout at any thread count). Figures are the flow's own timing, the flat
check (``BUDGET`` lines, setup at ss_100C_1v60) and the bus plan check.

Cause and fix
-------------

The layout tool timed each gr_data leg through the cluster's view, which
asks only what the cluster needs at that pin, so repair stopped once the
whole path passed (R20). The cluster's views now come with a budget copy
(commit 0ef75eb), in which the setup of each gr_data input makes data due
at the cluster clock pin plus the view's mean register latency
(1.700 ns at ss_100C_1v60) plus 4.5 ns::

  Budget view: mean clock arrival 1.700 ns, setup of 64 inputs set to 3.100 ns (896 table rows)

Sign-off and the flat check read the views themselves. Which stages read
the budget copy was settled over the trials below.

========  =======  ===================================================  ==========================================
Trial     Commit   Budget views read by                                 Outcome
========  =======  ===================================================  ==========================================
a         0ef75eb  synthesis to final                                   legs 4.21 to 4.36 ns, but the flow ends at
                                                                        -0.052 ns: the extracted wires are 0.4 ns
                                                                        slower than the global routes repaired on
b         6ffd109  the same, with one more setup repair on the          flow +0.087 ns, legs 4.16 to 4.24 ns; sign-off
                   extracted wires in the final stage (ECO)             clocks fails on port skew, 0.536 ns at
                                                                        ``u_issue.input_bundle[163]`` (at most 0.5)
c         d840b56  all but the clock tree stage                         legs 3.73 to 3.87 ns, skew 0.428 ns; the
                                                                        bus plan's hub cut takes 1155 tracks, 65
                                                                        over its share; op_slot[94] at 5.978 of 6.0
d         none     as c, with the op inputs budgeted at 6.0 ns too      op inputs 5.49 ns at most, but insertion
                                                                        5.575 ns and flat setup +0.211 ns
e         none     routing and final, and placement                     legs 3.90 to 4.02 ns, hub cut 1124 tracks
kept      1a65e26  routing and final only                               all checks pass (below)
========  =======  ===================================================  ==========================================

In trial b the tree builder, which spends skew on timing, had built a
branch 0.6 ns later than before to the issue unit's input bundle against
the budget views. In trial c the bank write buses took 120 more tracks at
the hub cut than in R15, and the dispatch buses 16 more, once placement had
pulled the return logic toward the read data legs. With synthesis,
placement and the clock tree on the cluster's own views, the kept flow
matches R16 up to the clock tree (the same netlist, placement and tree),
and the repair on the global routes and the final ECO hold the legs to
their share. Trials d and e were run from scratch copies of the flow and
were not kept. The ECO of trial b also added 166 antenna diodes on nets
it had not touched, from the route stage's antenna repair on global
routes; the kept ECO leaves the antennas to the detailed router, which
found none on the four nets it routed again.

Results
-------

=====================================  =====================  ======================
Figure                                 R15/R16 (0d4b43d)      kept (1a65e26)
=====================================  =====================  ======================
top cells after synthesis              12,355                 12,355 (same netlist)
setup, place / cts                     +0.922 / +0.485        +0.922 / +0.485
setup, route / final                   +0.486 / +0.485        +0.083 / +0.116
hold, final                            +0.055                 +0.067
cell area, final (um2)                 255,777                258,316
gr_data legs                           5.742 to 6.315         3.997 to 4.274
other inputs, tightest (of 6.0 ns)     5.841                  5.585
outputs, tightest (of 7.0 ns)          4.196                  3.970
flat setup / hold, func                +0.340 / +0.094        +0.297 / +0.103
clock insertion / skew, both levels    5.152 / 0.547          5.120 / 0.512
hub cut, tracks (share 1090)           1088                   1067
sign-off setup / hold (slack only)     +0.396 / +0.040        +0.374 / +0.058
=====================================  =====================  ======================

Budget slack on gr_data is +0.226 ns or more at every cluster (``BUDGET
func ss_100C_1v60 setup u_cluster0 gr_data 64 ports, top leg 4.274 of
4.5 ns, budget slack 0.226``). The layout tool aims at the share from the
cluster clock pin's early arrival, which lies 0.06 to 0.15 ns before the
mean that the flat check counts from, so the flow keeps its setup margin on
these legs too; its worst path is such a leg at +0.116 ns. The sign-off
figures of the last row come from ``signoff run --only
slack,electrical,antenna,clocks`` on the kept layout, which passed all
four checks; the whole sign-off is run R22.

After the repair on global routes, 2,663 gcell edges exceed the routing
adjustment's capacity by 2,827 tracks, all with free tracks left, and
detailed routing ends with no violation.

Outcome: the gr_data budget is met by both layouts, with 0.226 ns to spare
on the top's side and 0.75 ns on the cluster's (R20), and its row leaves
``signoff/pending``.
