R37: proofs for the survivors of other draws
============================================

Three reasons of run R31 for survivors of the draws at seeds 2 and 4 rested
on arguments (reasons A, B and E of ``runs/r31-function.rst``). The draws'
``mutants/mutants.csv`` were made again with ``signoff run CONFIG --only
design,bench,mutants --seed N`` on the cluster (seed 2), the 1.0 top
(seed 4) and the ECO'd top (seed 2), to read each mutant's exact change.
Miters for each are in ``formal/survivors.mk``, described in
``formal/README.rst``. The full runs were made in a scratch copy of commit
bbbc49f with these files added, and the CI subset again on the tree of
commit d0aa1ea.

=================  =============================================  ============================  ====================
Reason             Mutant                                         Target                        Result
=================  =============================================  ============================  ====================
E                  ``emu_xbar.sv:189``, ``sru_wr_en`` stuck at 1  ``sru-write-proof``           PASS, 66 s
                   (emu_top, seed 4)
A                  ``emu_clock_gate.sv:9``, clock inverted at     ``netfile-clock-proof``       PASS, 128 of 128
                   pin CLK of the gates of file rows 3 and 35                                   cases, 72 min at -j4
                   (emu_cluster, seed 2)
B, last step       ``emu_sru.sv:158``, ``in_rest[13]`` stuck at   ``sru-queue-top-s4-158``      time-out at 900 s
                   0 (emu_top, seed 4)
B, last step       ``emu_sru.sv:178``, bit 0 of                   ``sru-queue-top-s4-178``      FAIL, counterexample
                   ``order_entry[9]`` inverted (emu_top, seed 4)                                at step 14
B, last step       ``emu_sru.sv:156``, bit 6 of ``~in_marks``     ``sru-queue-eco-s2-156``      FAIL, counterexample
                   stuck at 0 (emu_top_eco, seed 2)                                             at step 50
=================  =============================================  ============================  ====================

Every fault target passed, that is, its miter failed with a counterexample:
``sru-write-proof-fault`` at step 7, ``netfile-clock-proof-fault`` at step
33 and ``sru-queue-proof-fault`` at step 10. On commit d0aa1ea, ``make -j4
sru-write-proof netfile-clock-proof NETFILE_CLOCK_LANES="0 63"`` and the
three faults passed in 3 min 52 s, which CI now runs.

Reason E is proved with no assumption. Reason A is proved with scan off
and the plan's rule that a program writes an entry after a core reset
before it reads it, both stated in the miter. Each of A's cases compares
the control outputs and one lane of ``gw_data``, since a miter over all 64
lanes was still undecided after 30 minutes.

Reason B's last step does not hold on the SRU alone. Assuming exactly the
property that ``make sru-proof`` proves (no input pop and expected pop in
one cycle), the miter fails on lines 156 and 178. A directed simulation of
the SRU pair, run once outside the repository and not kept, kept every
assignment within ``stim_avail``, never popped by two, and still showed all
three mutants on ``rd_data``. They show only on queue states (back-to-back
input pops behind seven or eight expected words) that the issue unit and
crossbar may never produce, which is not proved. Reason B therefore stays
an argument, and the argument as written in R31 does not follow from the
SRU's RTL alone. These survivors are of draws at seeds 2 and 4, which the
release bars do not count. The bench is locked for release 2.0, so no test
for those queue states was added.

Not run here: ``make sru-queue-proof`` on commit d0aa1ea (its cases are
known to fail, and it is not in CI).
