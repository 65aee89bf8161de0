R18: sign-off with the release bars at both levels
==================================================

``signoff run --release`` on the same layouts as R14 and R16 (flow at
commit 0d4b43d, copied aside and read with ``-D build=``), the cluster
first at ``-j 8`` and then the top at ``-j 12``, each into a folder of its
own; the top's levels check read the cluster's report of R14.

::

  emu_cluster  SIGNOFF PASS emu_cluster: 28 passed; not applicable: frozen,
               macros, rebuilt, levels, goals, faults
               mutants: survivors 12 and 20 (all), rtl/emu_cluster.sv:258,
               '!hit_op1' stuck at 1 in the logic of take_return; the bar
               binds on the design's own bench alone (93.3% against 85%)
  emu_top      SIGNOFF PASS emu_top: 31 passed; not applicable: frozen,
               rebuilt, faults
               record: every figure within 2% of runs/signoff.csv
               mutants (all): 11 set aside by rule, without proof, and
               redrawn, each changing only a RAM's idle pins, unused reads
               or order of words, or scan mode

The two cluster survivors need a return word and a younger op1 result for
the same entry in one cycle, which the issue unit never lets happen, so
the top bench that the cluster is measured by at a release cannot reach
them. The cluster's own bench (``tb/emu_cluster_tb.sv``, listed as an
extra bench, which breaks hold rule 2 on purpose) kills both in the
non-release runs.
