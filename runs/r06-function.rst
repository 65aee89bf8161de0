R06: bench, coverage and mutants
================================

The top testbench checks every response word, fail flag and status
register against a bundle-level reference model. Sign-off builds it in
Verilator and runs all twelve runs; the cluster's configuration adds the
cluster-level bench with eight runs of its own.

First run on the RTL (commit 1f360b2), ``--only lock,design,bench``: all
eleven runs passed, 43 s with the build, and the workload printed
``FIGURE gate_evals_per_cycle 512`` over 2,000 bundles in 2,000 cycles.
Before that the bench had failed every run, because its own copy of
LOCAL_DEPTH still said 32 after the RTL had moved to 37. Codes 32 to 36 are
real entries at depth 37, so the model expected zeros where the cluster
returned words.

Coverage and mutants, before and after the tests that answered the
survivors:

=================  ================  ================  ==============  ==================
Run                Lines             Branches          Mutants (all)   Mutants (control)
=================  ================  ================  ==============  ==================
top, 1f360b2       99.5%             99.2%             29 of 30        19 of 20
cluster, 1f360b2   pass              pass              28 of 30        19 of 20
top, after         99.25%            99.62%            30 of 30        20 of 20
cluster, after     100% (108/108)    100% (39/39)      30 of 30        20 of 20
=================  ================  ================  ==============  ==================

The survivors and their answers:

- ``emu_sru.sv``, a stuck bit in the choice of the next input word, concerned
  slot 15 of the order queue with 15 older words waiting. The hold rules make
  it unreachable from the ports (at most two compares or one input can be
  ahead of an assigned word). The SRU has since been rewritten with
  registered queue heads, and the new draw has no SRU survivor.
- ``emu_cluster.sv``, ``read_wait`` and ``gr_req_valid`` never reset: a core
  reset through the synchronizer lasts long enough to run out the longest
  wait, so only the short-reset run (reset pulses in scan mode and shorter
  than a cycle) and the cluster bench's reset run catch them.
- ``emu_cluster.sv:258``, ``!hit_op1`` stuck at 1 in the take of the returning
  word: hold rule 2 keeps an op result and a returning word of one entry apart
  in every top-level run, so the cluster bench breaks the rule on purpose in
  its bypass runs to reach the specified priority.
- ``emu_issue.sv``, a pair of clusters left out of the stimulus need: the
  stall run now offers every set of clusters one word short.

The short-reset run first failed on the cluster's own latency assertions,
which looked back across a reset that cancelled the request (fixed in commit
e274af9). All twelve top runs take 7.3 s outside sign-off.
