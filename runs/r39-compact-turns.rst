R39: compact derivative, south clusters turned
==============================================

Run R36 left one miss of the derivative's own checks: the band's routed
bus wires took 952 tracks against the 934-track share (review row C-1),
after six forms of band bounds had each widened the cut. This run finds
the cause in the clusters' turns and fixes it there, and closes a slew miss
at one SRAM pin that the new layout brought. The tree is that of commit
565ca3e, built with ``make NUM_THREADS=8 all`` in the main build folder
and, for d8f9ce2 and 565ca3e, in a copy of the tree as well, with the same
derivative GDS each time (565ca3e: md5 a4b993cf1112b6314ff2507a87bb217a).
The cluster's, the 1.0 top's and the 1.1 top's GDS came out byte for byte
as before (8cb2574f, 2edea198, 72b569ac).

.. image:: emu_top_compact.png
   :width: 400

Cause
-----

Unturned, the cluster has its request pins (``gw_*``, ``gr_req_*``) at the
south end of its pin edge, y 29 to 300 um of its 496 um, its read data
pins in the middle and its dispatch pins (``op_*``) at the north end. The
stock turns (R0, MX, MY, R180) mirror the south clusters, so the request
pins of all four clusters stood within 300 um of the line between the
cluster rows. The placer spread the stations of the north clusters across
that line (R35: 36 and 62 of the 76 write station registers of clusters 0
and 2 below it), so their requests crossed it and their write data for the
north banks crossed back.

Fix
---

The derivative turns its south clusters unmirrored, R0 and MY
(``cluster_orientations`` in ``flow/emu_top_compact/derivative.tcl``).
Their request pins then face the south bank row and their dispatch pins
the line; the north clusters keep their turns, whose dispatch pins face
the issue unit. The floorplan check takes the turns from the level's
settings. The bound trials keep the stock turns they were run with, so
that ``make compact-bound-trials`` gives their figures again, and the
column trial still fails the cut check (``make derivative-cut-fault``: 977
at global route, as in R34).

Judged at global route first, as trials of their own on the placement
(``make COMPACT_TRIAL=NAME compact``, 8 threads):

=================  =====================================  ==========  =========  ========
Trial              Turns (clusters 0, 1, 2, 3)            Band cut    Congested  Setup
                                                          (share      gcell      (ns)
                                                          934)        edges
=================  =====================================  ==========  =========  ========
derivative (R36)   R0, MX, MY, R180                       925 at y    134        -1.208
                                                          1361.3
south turned       R0, R0, MY, MY                         878 at y    1110       -1.343
                                                          1727.0
all_turned         MX, R0, R180, MY                       1092 at y   1889       -1.075
                                                          1437.2
=================  =====================================  ==========  =========  ========

.. image:: emu_top_compact_turned_congestion.png
   :width: 400

With all four turned, the north clusters' dispatch pins face the line as
well, and the dispatch buses of all four clusters run through the north
half of the band (``emu_top_compact_all_turned.png``). With the south
clusters turned, the densest cut moves to the north end of the band,
beside the issue unit. The congested gcell edges of the trial's global
route (``-allow_congestion``, before any repair) lie in the block of the
crossbar and the SRU's queues at the band's south end (the picture above),
up to 3 tracks over their adjusted capacity. The route stage's own global
route then left every gcell edge with free tracks, and detailed routing
ended with no violation::

  [INFO GRT-9010] 4903 gcell edges exceed the adjusted capacity by 5698 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

=========================  ===============  ===============
Flow figure                R36              R39
=========================  ===============  ===============
Final, setup / hold (ns)   +0.506 / 0.107   +0.163 / 0.095
Band cut, routed buses     952              881
Routing DRC                0                0
=========================  ===============  ===============

The stages of R39 read setup +0.423 ns after placement, +0.614 / 0.067
ns after the clock tree and +0.162 / 0.095 ns after routing. The flow's
worst setup path is the read data leg into cluster 0
(``u_read_bank3.data[61]`` to ``u_cluster0/gr_data[61]``, +0.163 ns),
timed on the cluster's budget view, whose setup at the pin is its 4.5 ns
share.

SRAM pin slew
-------------

The first sign-off of d8f9ce2 failed two electrical items, on one pin::

  fail slew/func/ss_100C_1v60: 1 pins over; worst u_bank1.u_sram_hi.u_macro/addr0[2] 0.04079 ns (at most 0.04)

The strips beside the south-west bank's SRAMs also hold the CSR, which the
APB pins pull there, and legalisation had put the last inverter of this
pin's driver chain 23 um from it, with 28.8 um of wire, where the other
143 have 14.8 um at most. The flow times the SRAM pins with a run-time
view that has no 0.04 ns limit, so it did not see this. The ECO stage now
moves every last inverter with more than 20 um of wire to its pin to the
nearest free place beside the pin, and legalises the logic around it
(``place_sram_drivers_back``, commit 565ca3e)::

  SRAM drivers: bank1_hi_addr0_2_stage2 with 28.8 um of wire moved from 181.24 726.24 to 199.18 718.08, 8.7 um from u_bank1.u_sram_hi.u_macro addr0[2]
  ECO: 13 nets of repaired cells to route again
  [INFO DRT-0199]   Number of violations = 0.

The slew repair of the ECO stage found 2 slew and 1 capacitance
violations within its 10% margin, inserted 2 buffers in 2 nets and sized
one cell. The flow's final slacks did not change (+0.163 / 0.095 ns), and
``signoff run ... --only electrical,slack`` on a copy of the tree passed
both items (setup +0.308, hold +0.092 ns).

Own checks
----------

``make NUM_THREADS=4 derivative-checks`` on the final database of 565ca3e:
all six pass::

  derivative-checks: 6 passed, 0 failed

- Flat timing across both levels: functional setup at ss 0.285 ns, hold at
  ff 0.099 ns, shift setup 1.256 ns (``u_csr.req_index[0]`` to
  ``u_csr.ack_rdata[0]``). Tightest cluster legs against their budgets:
  gr_data of u_cluster0 4.113 of 4.5 ns (slack 0.387), inputs of
  u_cluster3 3.564 of 6.0 ns (2.436), outputs of u_cluster0 2.569 of
  7.0 ns (4.431).
- Clock tree at ss_100C_1v60 over every flop, SRAM clock pin and cluster
  register: insertion 4.365 to 4.904 ns, skew 0.539 ns.
- Floorplan and scan: every item passes, the new turns included; 17
  chains, 3247 shifts at 40 ns.
- Four-state netlist check: passed.
- Bus plan (``doc/compact_bus_plan.rst`` measured again with ``make
  derivative-bus-plan-measure``): all 312 items pass, the band's cut
  among them::

    PASS band_tracks: 881 tracks of met2 and met4 taken by the buses across the 582.64 um hub at y 1295.0 um (met2 528, met3 5, met4 353), all nets 1204 at y 1735.0 um

  The bank rows take 511 and 314 of their 707 tracks. The measured figures
  of d8f9ce2 and 565ca3e are the same.
- Bus plan faults (``make derivative-bus-plan-faults``): all three fail as
  they must, none missed.

Buses at the band's densest cut, stock turns (R36) against R39:

====================================  ========  ===  ===
Buses                                 Estimate  R36  R39
====================================  ========  ===  ===
dispatch to the clusters              204       66   83
requests and bank ports               352       491  355
read data to the clusters             256       278  328
SRU read data                         64        1    0
SRU lines to the issue unit           18        4    12
sequencer and DMA ports                         112  103
total                                 894       952  881
====================================  ========  ===  ===

Sign-off
--------

``signoff run signoff/emu_top_compact.toml -j 8 --record`` on the main
build folder at 565ca3e, after the cluster's own sign-off on the same
folder (SIGNOFF PASS, 29 items, run R36's). It renewed the level's rows of
``runs/signoff.csv``::

  PASS  electrical   19 of 19 items passed, 203 s
  PASS  slack        45 of 45 items passed, 203 s
  PASS  ir           2 of 2 items passed, 624 s
  PASS  lvs          11 of 11 items passed, 1101 s
  PASS  drc          3 of 3 items passed, 1577 s
  SIGNOFF PASS emu_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

===============================  ===============  ===============
Figure                           R36              R39
===============================  ===============  ===============
Setup at ss / hold at ff (ns)    +0.482 / +0.094  +0.308 / +0.092
Power at the workload            304.13 mW        304.57 mW
Cell area                        251,925 um2      253,892 um2
Wire length                      3.126 m          3.185 m
IR drop, VPWR / VGND             0.42 / 0.38 mV   0.45 / 0.38 mV
===============================  ===============  ===============

The IR drops are 0.025% and 0.021% of the supply. With the cluster's own
0.33 and 0.82 mV (run R31) the sum is 0.043% and 0.067%, within the 3% of
both levels. Setup at sign-off is 0.17 ns below R36's. Its worst path is
the sequencer's bundle into the issue unit's input decode
(``seq_op_bundle[188]`` to ``u_issue.input_resp_write[1]``, +0.308 ns),
as in the flat check (``seq_op_bundle[185]``, +0.285 ns), and the next
four paths of the report are sequencer ports as well (+0.342 to +0.383
ns). Which change of the placement moved these paths was not analysed.

Not run here: the release run from a clean checkout and ``--release``,
which follow in the README's release section.
