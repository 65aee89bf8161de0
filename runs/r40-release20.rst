R40: release run of release 2.0, from a clean checkout
======================================================

The release run of ``emu_top_compact`` was made from a clean clone with an
empty build folder: ``make NUM_THREADS=4 all`` on commit 565ca3e, which
holds every design and flow file of run R39, beside that run's sign-off.
The clone was then brought to commit d2905f9, which changes documents, run
records, pictures, ``runs/signoff.csv`` and the README, and ``make
NUM_THREADS=8 signoff`` and the ``--release`` runs were made there. The
layout step of ``make signoff`` found every stage up to date.

Layout
------

``make all`` rebuilt every level in about 24 minutes at 4 threads. Every
GDS came out byte for byte as in the main build folder:

=============  ================================  ===================
Level          GDS md5                           As in
=============  ================================  ===================
emu_cluster    8cb2574f7b4d82657caf3619de89f3e5  release 1.0
emu_top        2edea1988d19b16c57e439e4364cb443  release 1.0
emu_top_eco    72b569acac0af548dabdec4a26a5b5a1  release 1.1
derivative     a4b993cf1112b6314ff2507a87bb217a  R39
=============  ================================  ===================

make signoff
------------

``make signoff`` ran its 28 steps in 130 min 35 s, beside a CI dry run at
4 threads, and passed all of them::

  signoff: 28 passed, 0 failed

- The cluster, the 1.0 top, the ECO'd top and the derivative ended in
  SIGNOFF PASS (29, 31, 32 and 31 items), with the figures of the README's
  tables: setup +0.322, +0.374, +0.359 and +0.308 ns, hold +0.070, +0.058,
  +0.061 and +0.092 ns, power 37.15, 309.64, 309.55 and 304.57 mW. The
  derivative's ``record`` item compared its figures with the renewed
  ``runs/signoff.csv`` and passed.
- The ECO'd top's own checks gave flat setup and hold of +0.277 and +0.103
  ns, clock insertion 5.118 ns with skew 0.513 ns and the hub's cut of
  1081 tracks, as before.
- ``derivative-equivalence`` passed, and ``derivative-checks`` passed all
  six checks: flat setup and hold +0.285 and +0.099 ns, clock insertion
  4.904 ns with skew 0.539 ns, and the band's cut::

    PASS band_tracks: 881 tracks of met2 and met4 taken by the buses across the 582.64 um hub at y 1295.0 um (met2 528, met3 5, met4 353), all nets 1204 at y 1735.0 um
    derivative-checks: 6 passed, 0 failed

Release runs
------------

``signoff run CONFIG -D build=build -j 8 --release`` on commit d2905f9's
tree, one level after another:

===============  =============================================  ======
Level            Result                                         Time
===============  =============================================  ======
emu_top_compact  SIGNOFF PASS, 31 items, record 19 of 19        1739 s
emu_cluster      SIGNOFF PASS, 29 items, record 18 of 18        1027 s
emu_top_eco      SIGNOFF PASS, 32 items, record 19 of 19        2239 s
===============  =============================================  ======

Each run compared its figures with ``runs/signoff.csv`` and found them
within its tolerances: for the derivative setup +0.308 ns, hold +0.092 ns
and 304.57 mW, for the cluster +0.322 ns, +0.070 ns and 37.15 mW, for
the ECO'd top +0.359 ns, +0.061 ns and 309.55 mW. These are the README's
figures.

A CI dry run from a clean clone of commit d2905f9 (``.ci/run`` with an
empty ``HOME`` at 4 threads) passed 41 of 41 steps in 77 min, beside
``make signoff``.
