R19: make signoff from a clean checkout
=======================================

``make signoff NUM_THREADS=6`` in a fresh clone of commit 2efe4f4 with an
empty HOME and an empty ``build/``: 43 minutes, part of it beside a CI dry
run. Every step passed::

  layout (make all, both levels to GDS with the views)    passed
  signoff-cluster   SIGNOFF PASS emu_cluster: 28 passed
  signoff-top       SIGNOFF PASS emu_top: 31 passed (record within 2%)
  bench-four-state, cluster-check-floorplan, top-check-floorplan,
  cluster-scan-shift, top-scan-shift, xcheck, xcheck-netlist,
  flat-timing, clock-tree-check, bus-plan-check          passed
  signoff: 13 passed, 0 failed

The sign-off figures equal those of R14 and R16 to the digits printed
(setup +0.32181 and +0.39603 ns, hold +0.069749 and +0.040308 ns), and the
rebuilt top DEF and cluster GDS are the same files as those of R14 to R16:
the flow repeats exactly from committed files.
