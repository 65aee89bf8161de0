R26: release 1.1 from a clean checkout
======================================

Commit 9c4f167 was cloned into an empty folder, with no ``build/`` and the
kit and tools of ``tools/README.rst``, and these steps ran one after
another, each at 12 threads:

=======================================================  ======  =========
Step                                                     Result  Time (s)
=======================================================  ======  =========
``make NUM_THREADS=12 signoff``                          pass    3309
``signoff run signoff/emu_cluster.toml --release``       pass    378
``signoff run signoff/emu_top_eco.toml --release``       pass    985
``make NUM_THREADS=12 handoff``                          pass    5
=======================================================  ======  =========

``make signoff`` passed all 24 of its steps (``signoff: 24 passed, 0
failed``). Its times, from the ends of the step logs:

======================================================  =========
Step                                                    Time (s)
======================================================  =========
layout (``make all``: both levels, the ECO, hand-off)   521
sign-off, cluster                                       454
sign-off, 1.0 top                                       1056
the project's own checks on the 1.0 top (ten steps)     87
``make eco`` (up to date)                               6
sign-off, ECO'd top                                     1085
``make eco-equivalence``                                11
the project's own checks on the ECO'd top (eight)       86
======================================================  =========

The rebuilt DEF and GDS of the cluster, the 1.0 top and the ECO'd top are
byte for byte those of runs R22 and R25, so ``make`` still rebuilds release
1.0 and the ECO is repeatable. The ECO of a CI dry run at six threads on
the same commit gave the same DEF as well.

Verdicts::

  SIGNOFF PASS emu_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS emu_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS emu_top_eco: 32 passed; not applicable: rebuilt, faults
  release, cluster: SIGNOFF PASS emu_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  release, ECO'd top: SIGNOFF PASS emu_top_eco: 32 passed; not applicable: rebuilt, faults

The ECO'd top's sign-off gave the figures of run R25 (setup +0.359, hold
+0.061 ns, 297.5 mW, 943 cells added, 589 removed, none moved, 3740 nets
rerouted), and its record check passed against ``runs/signoff.csv``. Its
bench passed all twelve runs on the patched sources, with coverage of
99.265% of lines and 99.625% of branches (the SRU's lines 234 to 237 not
covered) and mutants caught 30 of 30 and 20 of 20.

``make`` wrote the hand-off set of release 1.1 and read it back as part of
the layout step, so the ``make handoff`` step found every stamp up to date
and printed the six read-back verdicts again (``PASS GDS of emu_top`` and
the others). The whole run took 78 minutes.

Not clean, and left as it is: at the release bars the cluster's mutant
check keeps the two survivors of R18 (``rtl/emu_cluster.sv:258``,
``'!hit_op1'`` stuck at 1 in ``take_return``), as in R24, and passes at 28
of 30. Not run here: the fault targets of the project's own checks (the
checks themselves are unchanged since R23) and CI, which passed 22 of 22
steps on the same commit in a dry run before this run.
