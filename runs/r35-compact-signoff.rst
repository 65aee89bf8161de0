R35: compact derivative, sign-off, own checks and bus plan
==========================================================

The derivative of run R34, rebuilt from the committed files on a new build
folder (``make NUM_THREADS=8 derivative-final``): the GDS came out byte for
byte as before (md5 8c069729ec4829ae0ed28c4ae2df1ae4), with setup
+0.544 ns and hold +0.104 ns at the flow's last stage. The same rebuild
gave the cluster's, the 1.0 top's and the 1.1 top's GDS byte for byte
(md5 8cb2574f, 2edea198 and 72b569ac). The tree was that of commit 367b581
with this record and the README uncommitted.

Sign-off
--------

``signoff run signoff/emu_top_compact.toml -j 8 --record``, after the
cluster's own sign-off (SIGNOFF PASS, 29 items), whose report the
derivative's levels, power, IR, DRC and LVS items read. Excerpts::

  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  SIGNOFF PASS emu_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

Every item, as the run printed it (times left out), is at the end. Its
figures were those that ``runs/signoff.csv`` now holds for the level:
setup +0.481 ns, hold +0.087 ns, 303.86 mW, 12,647 cells from synthesis,
253,685 um2 of cells. Static IR drop at the top, sign-off's analysis with
ideal supplies at its 65 met5 pin shapes a rail: VPWR 0.43 mV (0.024%),
VGND 0.38 mV (0.021%); with the cluster's own 0.33 and 0.82 mV (run R31)
the sum is 0.042% and 0.066%, within the 3% of both levels.

Own checks
----------

``make NUM_THREADS=4 derivative-checks`` on the final database and the
derivative's hand-off views (``make compact-handoff``, read back with
every item passed): five checks passed and the bus plan check failed.

- Scan shift: 17 chains, 3247 shifts at 40 ns; 4241 flops, none outside
  a chain, none ending on a synchronizer's first stage.
- Flat timing across both levels: functional setup at ss 0.340 ns, hold at
  ff 0.101 ns, shift setup 1.943 ns; the timing views' setup 0.340 ns and
  hold 0.084 ns. Tightest cluster legs against their budgets: gr_data of
  u_cluster2 3.630 of 4.5 ns (slack 0.870), inputs of u_cluster3 4.240 of
  6.0 ns (1.760), outputs of u_cluster0 2.550 of 7.0 ns (4.450).
- Clock tree at ss_100C_1v60 over every flop, SRAM clock pin and cluster
  register: insertion 4.265 to 4.758 ns, skew 0.493 ns, within 6.0 and 0.8.
- Floorplan: aspect, channels, pin edges and SRAM turns all pass.
- Four-state netlist check: passed.
- Bus plan (``doc/compact_bus_plan.rst``): 290 of 312 items pass. The band
  takes 968 tracks of bus wire at y 1300.0 um against its 934-track share,
  and 21 buses take met5 wires over SRAMs or clusters. The bank rows take
  540 and 265 of 707 tracks.

Trial: met5 closed over the macros
----------------------------------

With ``close_met5_over_macros`` set in a copy of the tree, the route stage
closed met5 over all 12 macros before global route. Route and final ended
with no DRC violation, setup +0.440 ns and hold +0.104 ns. The bus plan
check failed 6 of 312 items: one wire of bank2_hi_write still went past its
pins, dispatch2, write_request2, write_request3 and sru_read_data took met5
in the hub, which the plan does not give them, and the band took 959
tracks. Sign-off on it failed its slew limit::

  fail slew/func/ss_100C_1v60: 2 pins over; worst bank1_hi_addr1_8_stage0/A 1.749 ns (at most 1.5), bank1_lo_addr1_8_stage0/A 1.694 ns (at most 1.5)

The detour of those address nets round the south row lengthened them. The
setting is kept, off, until an ECO round repairs them.

Sign-off items
--------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    8 of 8 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        45 of 45 items passed
  PASS  rtl          6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS emu_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
