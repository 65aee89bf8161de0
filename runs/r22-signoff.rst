R22: whole sign-off of both levels on the kept layouts
======================================================

``signoff run --record`` at ``emu_cluster`` (``-j 12``) and then at
``emu_top`` (``-j 11``), on the cluster of R14 and the top of R21 as the
flow at commit 1a65e26 builds them, with the outline goals of the locked
limits in place. Both end in SIGNOFF PASS, and their figures are written to
``runs/signoff.csv``.

Cluster (its layout is that of R14, byte for byte)::

  PASS  goals        1 of 1 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 510 s
  figures: synth_cells=22786 die_area_um2=4.3648e+05 power_mw=34.133 setup_slack_ns=0.32181 hold_slack_ns=0.069749
  SIGNOFF PASS emu_cluster: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Top::

  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  lvs          11 of 11 items passed, 931 s
  PASS  drc          3 of 3 items passed, 1459 s
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  figures: synth_cells=12355 die_area_um2=6.7475e+06 power_mw=297.59 setup_slack_ns=0.37394 hold_slack_ns=0.058199
  SIGNOFF PASS emu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ================  ================
Figure                          R16 (0d4b43d)     R22 (1a65e26)
==============================  ================  ================
top setup at ss                 +0.396 ns         +0.374 ns
top hold at ff                  +0.040 ns         +0.058 ns
top port skew at ss             0.362 ns          0.244 ns
top power at the workload       297.5 mW          297.6 mW
top cell area                   255,777 um2       258,316 um2
static IR drop, VPWR / VGND     0.381 / 0.409 mV  0.381 / 0.409 mV
==============================  ================  ================

The cluster's static drop is 0.326 mV on VPWR and 0.812 mV on VGND
(0.018% and 0.045%), the top's 0.381 mV and 0.409 mV (0.021% and 0.023%),
each against an ideal supply on the level's own pins. Summed, the two
levels drop 0.039% and 0.068%, against the specification's 3%. The top's
setup, hold, power and drop are estimates: sign-off times each cluster
through its Liberty view and counts it as one load with the power of its
own run, and reads the SRAM's typical-only view with a 10% derate at every
corner.

Two earlier starts of the top's run were stopped and not counted. The
first, on the layout of trial c of R21, ran with the constraints edited
during the run (the view mode's reset lines moved), and its exceptions
check matched the lines of one version of the file against the timing of
another. The second, on that same layout, was stopped when trial c was
replaced by the kept flow.
