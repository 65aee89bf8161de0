R38: release run of the derivative, from a clean checkout
=========================================================

The release run of ``emu_top_compact`` was made from a clean clone with an
empty build folder, at 8 threads: ``make all``, then ``make signoff``, on
commit fcd0cb9, which holds every design and flow file of run R36. Its
``runs/signoff.csv`` still held the derivative's figures of R35, which the
``--record`` run of R36 renewed in the next commit. The clone was then
brought to commit c3c3ad9, which changes documents, run records,
``runs/signoff.csv``, the band bound trials' target, the survivor proofs
and CI, and ``make all`` found every stage up to date. The ``--release``
runs were made there.

Layout
------

``make all`` rebuilt every level in 19 min 14 s, beside a CI dry run at 4
threads. Every GDS came out byte for byte as in R36:

=============  ================================  ===================
Level          GDS md5                           As in
=============  ================================  ===================
emu_cluster    8cb2574f7b4d82657caf3619de89f3e5  release 1.0
emu_top        2edea1988d19b16c57e439e4364cb443  release 1.0
emu_top_eco    72b569acac0af548dabdec4a26a5b5a1  release 1.1
derivative     ef73683180a4c06b3062676fe03ee4d6  R36
=============  ================================  ===================

make signoff
------------

``make signoff`` ran its 28 steps in 124 min 45 s and passed 26::

  failed: signoff-compact derivative-checks
  signoff: 26 passed, 2 failed

- The cluster, the 1.0 top and the ECO'd top ended in SIGNOFF PASS (29, 31
  and 32 items), with the figures of the README's targets table: setup
  +0.322, +0.374 and +0.359 ns, hold +0.070, +0.058 and +0.061 ns. The
  ECO'd top's own checks gave flat setup and hold of +0.277 and +0.103 ns,
  clock insertion 5.118 ns with skew 0.513 ns, and the hub's cut of 1081
  tracks, as before.
- The derivative's sign-off passed every item but ``record``, which
  compares the run's figures with ``runs/signoff.csv`` of that commit::

    FAIL  record       18 of 19 items passed
            fail excepted_endpoints: 1684, recorded as 1682 (within 0.02)
    SIGNOFF FAIL emu_top_compact (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

  Its figures are those of R36 (setup +0.482, hold +0.094 ns, 304.13 mW),
  which the next commit's ``runs/signoff.csv`` holds.
- ``derivative-equivalence`` passed. ``derivative-checks`` failed on the
  bus plan's ``band_tracks`` alone (952 against 934), as in R36.

Release runs
------------

``signoff run CONFIG -D build=build -j 8 --release`` on commit c3c3ad9's
tree, one level after another:

===============  =============================================  ======
Level            Result                                         Time
===============  =============================================  ======
emu_top_compact  SIGNOFF PASS, 31 items, record 19 of 19        1419 s
emu_cluster      SIGNOFF PASS, 29 items, record 18 of 18        738 s
emu_top_eco      SIGNOFF PASS, 32 items, record 19 of 19        2187 s
===============  =============================================  ======

Each run compared its figures with ``runs/signoff.csv`` and found them
within its tolerances: for the derivative setup +0.482 ns, hold +0.094 ns
and 304.13 mW, for the cluster +0.322 ns, +0.070 ns and 37.15 mW, for
the ECO'd top +0.359 ns, +0.061 ns and 309.55 mW. These are the README's
figures.

A CI dry run from a clean clone of commit c3c3ad9 (``.ci/run`` with an
empty ``HOME`` at 4 threads) passed 41 of 41 steps in 66 min, beside these
runs.

Not done
--------

- Release 2.0 is not declared, because the derivative's own bus plan check
  fails on the band's cut (review row C-1), and with it
  ``derivative-checks`` and ``make signoff``.
- ``make signoff`` was not run again on commit c3c3ad9. Its steps for the
  derivative there are the ``--release`` run above, which passed
  ``record``, and the own checks, whose inputs did not change.
