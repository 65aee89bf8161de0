R43: release run of 2.0.1
=========================

A clean clone of commit 839bd0b, which holds every design, flow and
sign-off file of release 2.0.1, was built into an empty ``build/`` by
``make NUM_THREADS=8 signoff``. All 29 steps of ``scripts/signoff.sh``
passed in 67 min 53 s, while a CI dry run used four more cores. Every GDS
came out byte for byte as in the working build folder:

==================  ========
Level               GDS md5
==================  ========
emu_cluster         8cb2574f
emu_top (1.0)       2edea198
emu_top, ECO (1.1)  72b569ac
derivative (2.0)    a4b993cf
2.0.1               ea062262
==================  ========

The releases 1.0, 1.1 and 2.0 thus still rebuild as they were. In the same
folder ``signoff run signoff/emu_top_compact.toml --release`` ended::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS emu_top_compact: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.295 and hold +0.092 ns, as in R42. ``--release`` was run on
``emu_top_compact`` alone, the level that the fix changes; the cluster, the
1.0 top and the ECO'd top passed their sign-off within ``make signoff``.

A CI dry run of ``.ci/run`` from a clean clone of 2bdeeb6 with an empty
``HOME`` failed two of its 57 steps: early sign-off of the compact trial
and of the derivative read the fixed sources' design description before
the fix's ECO stage had built it. Commit d36a573 moves the derivative's
early sign-off after that stage and has ``make compact-early`` build the
sources first, and a dry run from a clean clone of d36a573 passed 57 of 57
steps in 57 min 7 s at 4 threads, part of it beside the release run.
