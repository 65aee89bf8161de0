Urbana-EMU release notes
========================

Urbana-EMU has had four releases. Release 1.0 is the evaluation core with
its hardened cluster (``emu_cluster``) and top level (``emu_top``). Release
1.1 adds the CONFLICTS counter by an ECO on the routed 1.0 top. Release 2.0
is ``emu_top_compact``, the 1.1 function around the unchanged 1.0 cluster
in a smaller outline. Release 2.0.1 is that derivative with a fix of the
CSR handshake, by an ECO on its routed database. Every figure names the run that made it, and
``runs/runs.rst`` gives the commit of each run. Figures marked (e) are
estimates: they rest on the SRAM's typical-only timing and power view,
which every corner reads with a 10% derate, or on the cluster's abstract
and Liberty views, through which the top is signed off.

Release 2.0.1
-------------

The CSR of releases 1.0 to 2.0 has two faults under a short core reset
(``doc/design_review.rst``, rows H-1 and H-2). A core reset that falls in
the setup phase or the first access cycle of a write to a core register
can end the access with PSLVERR while the core still performs the write
after its reset, and a reset of about 1.6 ns or less just after the APB side
sampled the core's answer can change the answer registers in the cycle in
which the APB side takes them. Software of those releases must not rely
on PSLVERR from a core-register write around a core reset, and should
read such a register back.

Release 2.0.1 is commit d36a573. A clean clone of 839bd0b, whose design,
flow and sign-off files d36a573 keeps (it only moves two early sign-off
steps after the fix's sources are built), passed all 29 steps of ``make
signoff`` in 67 min 53 s at 8 threads, rebuilt every GDS byte for byte, and
``signoff run --release`` on ``emu_top_compact`` ended in SIGNOFF PASS with
31 checks (run R43).

Release 2.0.1 fixes both in ``emu_top_compact`` (``fix/README.rst``). The
sources are the 1.1 copies with the patches of ``fix/``, and ``make fix``
runs the ECO stage of 1.1 on a copy of the routed 2.0 derivative, so that
every cell outside the CSR's cones stays where 2.0 put it and ``make``
still rebuilds 1.0, 1.1 and 2.0 byte for byte. The level keeps its name,
limits and configuration, which now reads the fixed sources and the ECO'd
database. Its figures (run R42):

=================================  =================  ===========================  ===========================  ========
Target                             Limit              2.0                          2.0.1                        Run
=================================  =================  ===========================  ===========================  ========
Setup at ss / hold at ff, routed   WNS >= 0           +0.308 / +0.092 ns (e)       +0.295 / +0.092 ns (e)       R42
Flat setup / hold, both levels     WNS >= 0           +0.285 / +0.099 ns           +0.241 / +0.093 ns           R42
Clock insertion / skew at ss       6.0 / 0.8 ns       4.904 / 0.539 ns             4.911 / 0.546 ns             R42
Read data leg, gr_data             at most 4.5 ns     4.113 ns (u_cluster0)        4.120 ns (u_cluster0)        R42
Top's cell area                    none set           253,892 um2                  253,891 um2                  R42
Power at the workload              none set           304.6 mW (e)                 304.7 mW (e)                 R42
Band cut, bank rows (tracks)       934, 707 / 707     881, 511 / 314 routed        881, 511 / 314 routed        R42
Routing DRC                        0                  0                            0                            R42
Mutants caught, default draw       26/30, 14/20       30/30, 20/20                 30/30, 20/20                 R42
Sign-off                           SIGNOFF PASS       SIGNOFF PASS, also release   SIGNOFF PASS, also release   R42, R43
=================================  =================  ===========================  ===========================  ========

Release 2.0
-----------

Release 2.0 is commit d2905f9. From a clean clone with an empty
``build/``, ``make all`` at commit 565ca3e (which holds every design and
flow file of the release) rebuilt the GDS of every level, the derivative
and 1.0 and 1.1 byte for byte, and at d2905f9 ``make signoff`` passed all
28 of its steps and ``signoff run --release`` ended in SIGNOFF PASS on the
derivative, the cluster and the ECO'd top, with the figures below (run
R40). A CI dry run from a clean clone of d2905f9 passed 41 of 41 steps. The
commits after it change only documents and add the release's record.

``emu_top_compact`` is the 1.1 function around the unchanged 1.0 cluster
at trial c's outline, built by ``make derivative`` into
``build/derivative`` through synthesis, floorplan, grid, placement with
scan stitching, clock tree, global and detailed route, ECO, fill and GDS
(``flow/emu_top_compact/derivative.tcl``). Its figures come from the
layout of commit 565ca3e, which the commits up to the release rebuild
byte for byte (GDS md5 a4b993cf, run R39; a clean clone of 565ca3e gave
the same GDS for every level), beside release 1.1's:

=================================  =================  ===========================  ===========================  ========
Target                             Limit              1.1 top                      Derivative                   Run
=================================  =================  ===========================  ===========================  ========
Die area, aspect                   6,028,200 um2      6,747,466 um2, 1.002         6,028,182 um2, 1.087         R34
Setup at ss / hold at ff, routed   WNS >= 0           +0.359 / +0.061 ns (e)       +0.308 / +0.092 ns (e)       R39
Flat setup / hold, both levels     WNS >= 0           +0.277 / +0.103 ns           +0.285 / +0.099 ns           R39
Shift mode, flat setup             WNS >= 0           n/a here                     +1.256 ns                    R39
Clock insertion / skew at ss       6.0 / 0.8 ns       5.118 / 0.513 ns             4.904 / 0.539 ns             R39
Read data leg, gr_data             at most 4.5 ns     4.282 ns                     4.113 ns (u_cluster0)        R39
Dispatch leg, op_slot              at most 6.0 ns     5.585 ns                     3.564 ns (u_cluster3)        R39
Band cut, buses (tracks)           934 (share)        n/a (hub 1081 of 1090)       878 placed, 881 routed       R39
Bank row cuts, north / south       707 / 707          n/a                          511 / 314 routed             R39
Top's cells / cell area            17,000 planned     12,647 / 261,135 um2         12,647 / 253,892 um2         R39
Power at the workload              none set           309.6 mW (e)                 304.6 mW (e)                 R39
Static IR drop, top (VPWR / VGND)  1.5%               0.022% / 0.025% (e)          0.025% / 0.021% (e)          R39
IR drop, both levels summed        3%                 0.040% / 0.070% (e)          0.043% / 0.067% (e)          R39
Throughput                         512 at peak        512                          512 (same bench)             R39
Routing DRC                        0                  0                            0                            R39
Wires of buses over macros         none (plan)        met5 over SRAMs, allowed     none                         R39
Sign-off                           SIGNOFF PASS       SIGNOFF PASS (32 checks)     SIGNOFF PASS, also release   R39, R40
=================================  =================  ===========================  ===========================  ========

The band's cut at placement is that of the global route stage on the
derivative's placement (``make derivative-global-route``), the routed one
that of the bus plan check.

The release runs of R40, each ``signoff run CONFIG --release`` on the tree
of d2905f9:

===============  =============================================  ======
Level            Result                                         Time
===============  =============================================  ======
emu_top_compact  SIGNOFF PASS, 31 items, record 19 of 19        1739 s
emu_cluster      SIGNOFF PASS, 29 items, record 18 of 18        1027 s
emu_top_eco      SIGNOFF PASS, 32 items, record 19 of 19        2239 s
===============  =============================================  ======

Closed for the derivative at release 2.0:

- every stage to GDS with no router violation and no global-route
  overflow, with met5 closed over the macros and met1 to met4 over their
  cores, so no wire of the top crosses a cluster or SRAM;
- slew repaired on the extracted wires, and SRAM pin drivers put back
  beside their pins, in the ECO stage;
- ``signoff run signoff/emu_top_compact.toml --record`` in SIGNOFF PASS (30
  items: the locked bench, gate simulation, coverage, mutants, equivalence
  to the patched RTL, timing, power, IR, layout, DRC and LVS), which wrote
  the level's rows of ``runs/signoff.csv`` (run R39);
- its own checks (``make derivative-checks``, all six) of flat timing,
  clock insertion and skew, floorplan, scan shift through 17 chains, the
  four-state netlist check and its bus plan on every bus and cut,
  feedthroughs included, and equivalence by ``make
  derivative-equivalence``;
- the hand-off set (``make compact-handoff``, read back);
- the band's cut held to its share at global route by a check in the flow,
  with its fault (``make derivative-cut-fault``);
- 1.0 and 1.1 rebuilt byte for byte;
- review rows C-1 to C-8 (``doc/design_review.rst``).

The band's cut (review row C-1) closed at its cause. At the 1.x turns of
the clusters all four clusters' request pins stood beside the line between
the cluster rows, and the placer spread the stations across it (952 routed
tracks against the 934-track share, R36). The south clusters now stand
unmirrored, with their request pins beside the south bank row, and the
routed buses take 881 tracks (R39). Six forms of band bounds by region
(R34, R36) had each widened the cut, to 977 to 1123 at global route, and
all four clusters turned took 1,092 (R39).

Open at release 2.0, and still open:

- Survivor reason B, the last step of the SRU queue mutants of the draws
  at seeds 2 and 4, rests on an argument, and the argument does not follow
  from the SRU alone. ``make sru-queue-proof``, with the property of ``make
  sru-proof`` assumed, fails on two of its three cases and times out on the
  third (R37). Reasons A (cluster clock-gate mutants) and E
  (``sru_wr_en``) are proved (``make netfile-clock-proof``, ``make
  sru-write-proof``, ``formal/README.rst``), as are the read data register
  and CSR synchronizer mutants (``make xbar-read-proof``, ``make
  csr-sync-proof``, ``runs/r31-function.rst``).
- The sign-off setup fell from +0.482 to +0.308 ns with the turns. Its
  worst paths are the sequencer's ports into the issue unit's input
  decode, and which change of the placement moved them was not analysed
  (R39).
- The CSR stands in the cell strips beside bank 1's SRAMs, where the APB
  pins pull it, at the 1.x turns as well. The ECO stage moves an SRAM pin
  driver that it crowds back beside its pin (one in R39), and the CSR's
  place itself was not changed.

Between releases 1.1 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These commits change no RTL and no DEF or GDS of 1.0 and 1.1. The
floorplan procedures that the derivative shares with the 1.x top moved
into ``flow/lib/macro_floorplan.tcl``, and ``make`` rebuilt every
database, DEF and GDS byte for byte, as did the CI dry run from a clean
clone. A dry run of ``.ci/run`` in a clean clone with an empty ``HOME``
passed all 28 steps in 26 minutes on commit f0c45c6, at 12 threads. It
rebuilt the DEF and GDS of the cluster, of the 1.0 top and of the ECO'd
top byte for byte as they stand in runs R22 and R25, and the compact
trials gave the figures of runs R27 to R30. The commits prepared the
compact derivative:

- The testbenches were brought to the release bars ahead of the
  derivative, which was implemented against them as they then stood (run
  R31). The cluster's sign-off is judged by the cluster's own bench, with
  a workload run for its power (now 37.15 mW, and 309.6 mW for each top)
  and a run of reset pulses between clock edges. The default draw's two
  survivors at ``rtl/emu_cluster.sv:258`` are caught. The top's bench adds
  a skid-buffer store-order case and reset pulses under waiting reads,
  which catch the seed-4 survivors that fell below the bar. Draws with
  seeds 2, 3 and 4 at both levels and on the patched sources pass the
  bars, and each survivor left has a written reason
  (``runs/r31-function.rst``). With the new benches, ``signoff run
  --release`` passed on the cluster, the 1.0 top and the ECO'd top, after
  ``--record`` runs had renewed the figures that moved (runs R31 and R32).
  The SRU's ``shift_two`` branch is excluded from coverage because no
  input reaches it, which ``make sru-proof`` proves by induction on the
  RTL, so coverage is 100% of lines and branches at both levels and on
  1.1.
- Test inputs that the project writes, the bad copies of its own checks,
  are in ``tests/cases/``.
- The cluster's own bench runs in the four-state simulator as well (``make
  cluster-bench-four-state``), where its ten runs pass. A copy of the
  cluster with no reset value for ``op_valid_q``
  (``tests/cases/faults/emu_cluster_no_op_valid_reset.sv``) must fail its
  three reset runs (``make cluster-bench-four-state-faults``). Each call of
  a four-state bench target keeps its logs in a folder of its own and fails
  when a source changes during its runs (run R33).
- ``emu_top_compact`` keeps everything of the 1.1 top but its outline. Its
  plan (``doc/compact.rst``) weighs four topologies against the 1.x one,
  was reviewed (``doc/design_review.rst``, C-1 to C-8) and was tried at
  global route in four trials (runs R27 to R30). Trial c, with the bank rows
  along the north and south edges and the clusters in a band between them,
  places at 2355.20 x 2559.52 um (6.03 mm2, 10.7% below 1.x, aspect 1.087)
  with every gcell edge keeping a free track, and shortens the read data
  legs from 2.89 to 2.37 mm and the dispatch legs from 2.83 to 1.35 mm. The
  aim of 5.4 mm2 is not reachable with the hardened cluster: the two SRAM
  rows and two clusters stack to 2.36 mm of height, and the 860 to 914
  wires across the band need a hub of about 570 um between the clusters.
  ``signoff/emu_top_compact.toml`` holds the derivative to the locked limits
  of ``emu_top`` and to trial c's area. The clock tree, detailed routing,
  sign-off and a bus plan of its own were left to the building of the
  derivative, which release 2.0 holds.

Release 1.1
-----------

Release 1.1 is commit 9c4f167. It adds the CONFLICTS register (0x020) and
ID revision 2 (0x454D5502) to release 1.0 by an ECO on the routed 1.0 top
(run R25). From a clean checkout of that commit with an empty ``build/``,
``make signoff`` passed all 24 of its steps, ``signoff run --release`` ended
in SIGNOFF PASS on the cluster and on the ECO'd top, and ``make handoff``
wrote and read back every view of the 1.1 set (run R26, 78 minutes). It
rebuilt the DEF and GDS of the cluster, of the 1.0 top and of the ECO'd top
byte for byte, with the figures of runs R22 and R25. The commits after it
up to ada5cb9 change only documents and add the release's record.

.. image:: ../runs/emu_top_eco.png
   :width: 400

The top level of release 1.1 as routed (``runs/emu_top_eco.png``, drawn by
``make eco-picture`` from the ECO'd DEF, cells blue and clock cells
orange): four clusters in the corners, the eight SRAMs between the cluster
rows, and the hub of issue unit, crossbar and SRU down the middle, with
the CSR in the west row gap.

What release 1.1 changes against 1.0:

- The interface note gives CONFLICTS and the new ID, and the
  specification's hold rules say what it counts. The review table gives
  the counter's hazards with their tests (E-1 to E-3) and one finding of
  the ECO (E-4).
- The RTL and testbench changes are the patches ``eco/rtl.patch`` and
  ``eco/tb.patch``, which make applies to copies under ``build/eco/src``.
  ``rtl/``, ``tb/`` and the 1.0 flow are unchanged, so ``make`` still
  rebuilds the 1.0 databases and GDS of both levels, byte for byte. The
  patched bench passes its twelve runs, with coverage of 99.3% of lines
  and 99.6% of branches and mutants caught 30 of 30 and 20 of 20 (R26).
- The ECO stage (``make eco``, ``eco/emu_top_eco.tcl``) replaces the CSR's
  fan-in cones in a copy of the routed 1.0 top: 589 cells removed, 943
  added, no cell of the start moved, 3,740 nets rerouted. The 35 new flops
  hang on eight copies of nearby leaf clock buffers and join scan chains 4
  (now 1109 flops) and 16 (81). The cluster takes no part: its database,
  GDS and views are those of 1.0.
- ``signoff/emu_top_eco.toml`` signs off the ECO'd top with the locked
  limits of ``emu_top``, a ``[frozen]`` table that starts from the 1.0 final
  DEF and the ECO's own targets. The ECO'd netlist is also proved equal to
  the patched RTL (``make eco-equivalence``).
- ``make handoff`` writes the set of release 1.1 (the ECO'd top with the 1.0
  cluster), and ``make signoff`` signs off the cluster, the 1.0 top and the
  ECO'd top and runs the project's own checks on both tops.
- The bus plan admits met5 for read_request2 and apb_in, where the ECO's
  router took a few of their wires (``doc/bus_plan.rst``).

The least margins of release 1.1 are the top's hold at ff_n40C_1v95,
+0.061 ns (R25), the clock slew at the new flops at tt_025C_1v80, 141 ps
of 150 ps, and the top's share of ``op_slot[88]`` of ``u_cluster3``,
5.585 ns of 6.0 ns (R23).

Targets and results of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's top is the ECO of run R25 (ECO stage at commit 84f09ff) on
the 1.0 top, which is the flow's at commit 1a65e26 (runs R21 to R23). The
cluster is unchanged since commit 0d4b43d (runs R14 and R22). Rows that
the ECO changes give the ECO'd top's figure from R25. The 1.0 top's figure
follows in brackets where it differs.

=====================================  =================  ============================================  ========
Target                                 Limit              Measured                                      Run
=====================================  =================  ============================================  ========
Throughput (lane evaluations a cycle)  512 at peak        512 (workload, 2,000 bundles)                 R22, R25
Bundle port to op registers            at most 3 cycles   3 (bench and RTL assertions)                  R06
Global read, address to operand        at most 4 cycles   4 (bench and RTL assertions)                  R06
Cluster cells                          22,700 planned     22,786 (LOCAL_DEPTH 37)                       R01, R22
Top's own cells                        17,000 planned     12,647 [12,355]                               R25
Cluster placed utilization             58%                57.8%                                         R08
Outline, cluster (die area)            at most 436,500    436,484 um2 (882.00 x 494.88 um)              R22
Outline, top (die area)                at most 6,747,500  6,747,466 um2, aspect 1.002                   R25
Cluster setup at ss, routed            WNS >= 0           +0.322 ns (sign-off)                          R14, R22
Cluster hold at ff, routed             WNS >= 0           +0.070 ns (sign-off)                          R14, R22
Top setup at ss, routed                WNS >= 0           +0.359 ns (sign-off) (e) [+0.374]             R25
Top hold at ff, routed                 WNS >= 0           +0.061 ns (sign-off) (e) [+0.058]             R25
Flat setup / hold across both levels   WNS >= 0           +0.277 / +0.103 ns [+0.297 / +0.103]          R25
Cluster gr_data share of the top       at most 4.5 ns     4.282 ns, tightest port [4.274]               R25
Other cluster inputs / outputs         6.0 / 7.0 ns       5.585 / 3.970 ns, tightest                    R23
Timing views against flat timing       within 0.010 ns    +0.004 ns (cluster), +0.001 (top) [0.000]     R25
Clock insertion, both levels           at most 6.0 ns     5.118 ns at ss [5.120]                        R25
Clock skew, both levels                at most 0.8 ns     0.513 ns at ss [0.512]                        R25
Power, at the workload                 none set           37.1 / 309.6 mW, top (e) [309.6]              R31
Static IR drop, cluster (VPWR / VGND)  1.5%               0.018% / 0.045% (0.33 / 0.82 mV)              R31
Static IR drop, top (VPWR / VGND)      1.5%               0.022% / 0.025% (0.39 / 0.45 mV) (e)          R31
Static IR drop, both levels summed     3%                 0.040% / 0.070% (0.72 / 1.26 mV) (e)          R31
Bus plan (hub cut, tracks)             at most 1090       1081 [1067]; all 310 items pass               R25
Routing DRC, both levels               0 violations       0                                             R22, R25
ECO cells removed / added              589 / 1015 (plan)  589 / 943                                     R25
ECO start cells moved, nets rerouted   0 / 5124 (plan)    0 / 3740                                      R25
Coverage, lines / branches             90% / 90%          100% / 100%, both levels and 1.1              R32
Mutants caught, default draw           26/30, 14/20       30/30, 20/20, both levels and 1.1             R32
Outline, compact derivative (plan)     5.4 mm2 aimed      6.03 mm2 (trial c), aspect 1.087              R29
Sign-off, cluster                      SIGNOFF PASS       SIGNOFF PASS (also at release)                R31, R32
Sign-off, top of release 1.0           SIGNOFF PASS       SIGNOFF PASS (also at release)                R31, R32
Sign-off, top of release 1.1           SIGNOFF PASS       SIGNOFF PASS (32 checks, also at release)     R31, R32
=====================================  =================  ============================================  ========

The static IR figures are the worst drop on each rail from sign-off's
analysis, which holds each level's supply pins at an ideal supply. The
top's analysis counts each cluster as one load with the power of its own
run and each SRAM as its typical view plus 6 mW, so its drop is an
estimate. The sum of both levels bounds the drop to a cell inside a
cluster. The worst flat paths and the extremes of the clock arrivals pass
no SRAM pin. Every figure of a path through an SRAM pin, and the clock
arrivals at the SRAMs (``doc/timing.rst``, ``doc/bus_plan.rst``), is an
estimate.

Closed by the 1.x releases:

- the specification (``doc/plan.rst``), the interface (``doc/interface.rst``),
  the review table (``doc/design_review.rst``), the floorplan note, the bus
  plan (``doc/bus_plan.rst``), the timing note (``doc/timing.rst``) and the
  integration notes (``doc/integration.rst``);
- the Murphi models of the store and SRU ordering (``make model``);
- the RTL of every unit at full size, with all eight SRAMs, frozen at 1.0
  (below), and the 1.1 change as a patch;
- the top testbench against a bundle-level reference model (twelve runs) and
  the cluster's own bench (ten runs), which judges the cluster's sign-off,
  with coverage of 100% of lines and branches at both levels and on 1.1
  (one unreachable branch of the SRU excluded) and mutants caught 30 of 30
  (all) and 20 of 20 (control) at each level and on 1.1 (R31, R32);
- both levels synthesized, placed, clock-tree built and routed with no
  router violation, with GDS, the ECO of release 1.1 on the routed top, and
  the hand-off set of release 1.1 read back (``make handoff``);
- the cluster port budgets, one boundary for both levels, derived in the
  specification (Cluster port budgets), with every port within its budget
  (runs R20, R21, R25);
- the timing views of both levels, compared with flat timing of the same
  arcs at ss and ff: within 0.004 ns (R25);
- the project's own checks on the ECO'd top (R25) and on the 1.0 top (R23):
  flat timing across both levels, clock insertion and skew over every flop
  and SRAM clock pin, the bus plan (all 310 items), floorplan and scan
  targets, scan shift through every chain, the four-state checks and
  equivalence of every routed netlist.

Release 1.0
-----------

Release 1.0 is commit a0090e5 (run R24). From a clean checkout of that
commit, ``make signoff`` passed all 13 of its steps, ``signoff run
--release`` ended in SIGNOFF PASS at both levels and ``make handoff`` read
back every view, with the figures of runs R22 and R23. Its figures are
those of the table above, in brackets where the ECO changed them.

RTL freeze
~~~~~~~~~~

RTL freeze is declared at commit 77f9bcc. The RTL in ``rtl/`` is that of
commit e274af9 and has not changed since. The 1.0 layouts, the benches
and every layout run from R08 on use it. From freeze on, an
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message and its run record, and CI also holds
the coverage bar at both levels (``scripts/ci.sh``). Release 1.1 changes
the RTL only through ``eco/rtl.patch``, which adds the conflict counter
that the host's compiler reads (interface note, APB registers).

The outline at freeze (``doc/floorplan.rst``, sections Cluster outline and
Outline):

=========  =====================================  =====================================
Level      Derivation                             Result
=========  =====================================  =====================================
cluster    216,863 um2 of scan cells x 1.135      core 874.00 x 486.88 um (179 rows of
           (taps and repair) / 0.58 placed        1900 sites, 425,533 um2); die 882.00
           utilization = 424,378 um2              x 494.88 um (436,484 um2); abstract
                                                  882.14 x 496.32 um; placed at 57.8%
top        width: SRAM block and its channels,    die 2594.86 x 2600.32 um
           953.12 um a side, and the 680.34 um    (6.747 mm2), aspect 1.002:1 against
           hub; height: two cluster abstracts,    at most 1.3:1
           two bank rows, the row gap and the
           cluster channels
=========  =====================================  =====================================
