R33: the cluster bench in the four-state simulator
==================================================

The cluster's own bench now runs in the four-state simulator as well, with
the ten runs of ``designs/emu_cluster.json`` (``make
cluster-bench-four-state``). Its runs had passed there only by hand, and
one such run, started beside a sign-off run, had reported an older copy of
the bench. We looked for the cause, and the four-state targets of both
benches now keep each call's logs apart. ``rtl/``, ``tb/`` and every DEF
and GDS are unchanged. The runs below were made on commit de759bf with the
changed scripts of this record, in a build folder of our own, at
``NUM_THREADS=4``.

Cluster bench
-------------

==============================  ======  ====
Run                             Result  s
==============================  ======  ====
``+test=workload``              pass    0.6
``+test=bypass +seed=1``        pass    0.3
``+test=bypass +seed=2``        pass    0.4
``+test=fill +seed=3``          pass    0.2
``+test=reset +seed=4``         pass    0.2
``+test=reset_short +seed=5``   pass    0.2
``+test=reset_pulse +seed=9``   pass    0.3
``+test=random +seed=6``        pass    0.5
``+test=random +seed=7``        pass    0.7
``+test=random +seed=8``        pass    0.7
==============================  ======  ====

The target took 5 s in all. The workload run prints the figures that
sign-off reads from its two-state build (``workload_start_ns`` 571,
``workload_end_ns`` 29371, ``gate_evals_per_cycle`` 128, 3071 cycles). The
top's bench passed its twelve runs in 13 s, and on the patched sources of
release 1.1 (``make eco-bench-four-state``) in 15 s.

A run passes when the simulator exits with status 0 and the last line
that the bench prints is ``BENCH PASS``. The old target ignored the exit
status and took any ``BENCH PASS`` line in the log.

Fault
-----

``tests/cases/faults/emu_cluster_no_op_valid_reset.sv`` is the cluster
with no reset value for ``op_valid_q``, so a bundle taken just before a
core reset still launches its write after it. ``make
cluster-bench-four-state
CLUSTER_BENCH_DUT=tests/cases/faults/emu_cluster_no_op_valid_reset.sv``
fails:

::

    FAIL test=reset,seed=4, 0.3 s, exit status 1, BENCH FAIL 3 mismatches
    FAIL test=reset_short,seed=5, 0.2 s, exit status 1, BENCH FAIL 1 mismatches
    FAIL test=reset_pulse,seed=9, 0.3 s, exit status 1, BENCH FAIL 4 mismatches
    emu_cluster: 7 passed, 3 failed, 3 s

and the log of the reset run shows ``BENCH FAIL cycle 30: gw_valid 1,
expected 0``. ``make cluster-bench-four-state-faults`` passes only when
exactly these three runs fail on the bench's own ``BENCH FAIL`` (4 s). CI
runs both targets.

The run that read an older bench
--------------------------------

The log of that run was not kept. We checked the places where an older
copy could come from:

- The simulator, as ``simulate_cells`` calls it, keeps no work files. A
  traced cluster run read the sources and the kit's models and wrote no
  file, in the checkout, ``/tmp`` or ``HOME``. Its optional cache folder,
  which the project does not use, gave two trees with the same file names
  one entry, but every run still followed the content of its own files,
  also with size and modification time kept and with the two trees
  running at once. Relative paths in a file list are read from the
  working folder.
- Sign-off, traced over ``--only design,bench``, reads ``tb/`` and
  ``rtl/`` in place and writes only under its output folder and the
  compiler's temporary files. Its copies of RTL (the mutant check's
  renamed copy, flattened netlists) stay in that folder. It copies the
  whole project, with modification times kept, to
  ``/var/tmp/signoff-*/`` only for a ``[[fault]]`` entry, and none of our
  configurations has one. Nothing of sign-off reaches a four-state run.
- The four-state target kept the run list and the logs of every call in
  one folder, ``build/bench-four-state``, which each call emptied at its
  start. The logs were named by their plusargs alone and judged by
  reading them back after the simulator ended.

With the old target, two calls on one build folder, started together in a
scratch clone, judged each other's logs:

=================================  ======================  ==============================================
Calls                              Alone                   Beside each other (old target)
=================================  ======================  ==============================================
clean sources, beside a cluster    12 pass                 reset_short failed in 2 of 3 trials, on a log
copy with no ``op_valid_q`` reset                          holding ``BENCH FAIL 683 mismatches`` of the
                                                           other call and its own ``BENCH PASS``
cluster copy with no               reset_core and          once "no runs found" (its run list emptied),
``op_valid_q`` reset               reset_short fail        once apb failed as well, on a log that both
                                                           calls had written, with NUL bytes between
top bench of 8611dd6^ beside the   12 pass each            the conflict log held ``FIGURE cycles 2458``
current one                                                of the older bench and 2597 of the current one
=================================  ======================  ==============================================

With the new target both pairs gave each call its results alone, in three
trials of three, and each conflict log held one bench's figure. Each call
works in a new folder under ``build/bench-four-state``, fingerprints its
sources and the design description before the first run, and fails when
one of them changed by the last. A cluster bench edited 1.5 s into the
runs gave ``FAIL sources changed during the runs: tb/emu_cluster_tb.sv``.

The patched copies under ``build/eco/src`` are a second way to an older
bench. ``eco-bench-four-state``, ``eco-xcheck`` and ``eco-xcheck-netlist``
read them, and only ``eco-src`` renewed them. After an edit of
``tb/emu_top_tb.sv`` following ``eco-src``, ``eco-bench-four-state`` ran
the bench as it had been. These targets now renew the copies first, and
the edited bench ran.

Not shown, or left as it is
---------------------------

- That the shared folder caused the reported run is inferred from the
  reproduction. How that run was started was not recorded. Sign-off alone
  cannot have caused it this way: a second four-state call on the same
  build folder is needed, such as the top's call that ``make signoff``
  makes after its sign-off runs, or a second cluster call.
- ``tb/README.rst`` still says that the four-state targets run the top's
  bench alone, and ``tests/README.rst`` does not list the new bad copy.
  Both files are locked.
- Every call keeps its folder, about 12 MB for the top's bench, and
  nothing removes old ones.
- No whole sign-off run and no CI dry run were made with these changes.
