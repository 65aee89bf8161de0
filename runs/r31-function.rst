R31: function checks after the testbench changes
================================================

The testbenches were brought up to the release bars at both levels and on
the patched sources of release 1.1, ahead of the compact derivative, which
will be implemented against them as they now stand. ``rtl/``,
``eco/rtl.patch``, the flows and every DEF and GDS of 1.0 and 1.1 are
unchanged. This record covers the changes and the mutant draws made while
they were written, the sign-off runs with ``--record`` that renewed
``runs/signoff.csv`` (the cluster at commit 4320dad, the 1.0 top at
eb16e51 and the ECO'd top at 9ce4abe, before the top bench's last changes)
and the ``--release`` runs on the final benches (commit 8611dd6), at 8 and
10 threads.

The cluster's own bench
-----------------------

Until now the cluster's sign-off ran the top's bench as its main bench
(``dut.u_cluster0``) and the cluster's bench only as an extra bench, which
the release bars do not count. So the default draw kept two survivors at
``rtl/emu_cluster.sv:258`` (``'!hit_op1'`` stuck at 1 in ``take_return``),
which only the cluster bench's bypass run reaches (runs R18 to R26).

- ``designs/emu_cluster.json`` names ``emu_cluster_tb`` as the main bench,
  with ten runs (0.48 s in all). The top's bench stays as an extra bench.
- A new ``workload`` run fills the file and then issues 3,000 bundles, one a
  cycle, with two random operations, a read and a write each, and no hold
  rule broken. Its busy window (571 to 29,371 ns) gives the cluster's power.
- A new ``reset_pulse`` run puts core reset pulses between two clock edges
  and over one edge, with ``scan_mode`` high, in 58 cases of reads and
  writes in flight.

The top's bench
---------------

- The conflict run adds a bundle that waits one or two cycles in the issue
  unit's skid buffer while an earlier write of cluster 1 still blocks a read
  of its address, with the cases that must hold and must not.
- The reset_short run adds reset pulses across no clock edge while all four
  clusters wait on reads of 0x7FF, one pulse a cycle of the wait.
- ``eco/tb.patch`` was regenerated on the new ``tb/`` and keeps every 1.1
  check.
- The SRU's ``shift_two`` branch (``rtl/emu_sru.sv`` lines 234 to 237) is
  excluded from coverage at both releases, with the reason that no input
  reaches it. It needs an input read and a compare of 0x7FF at the SRU in
  one cycle, which the launch delays and hold rule 1 rule out
  (``tb/README.rst``, Logic that no run reaches), as ``make sru-proof``
  proves.

Mutant draws
------------

Caught out of drawn, all and control (bars 26 of 30 and 14 of 20), judged
by the main bench. Before is the bench as of release 1.1.

=============  =======  ==================  ==================  ==================================================
Level          Draw     Before              After               Survivors after, and why they stay
=============  =======  ==================  ==================  ==================================================
emu_cluster    default  28/30 at release    30/30, 20/20        none
emu_cluster    seed 2   not drawn           28/30, 20/20        ``emu_clock_gate.sv:9``, clock inverted at the
                                                                gates of rows 3 and 35 (reason A)
emu_cluster    seed 3   not drawn           30/30, 20/20        none (one control mutant proved equivalent and
                                                                replaced by sign-off)
emu_cluster    seed 4   29/30, 20/20        30/30, 20/20        none; ``emu_cluster.sv:79`` (``op_valid_q``
                                                                never reset) is caught by ``reset_pulse``
emu_top        default  30/30, 20/20        30/30, 20/20        none
emu_top        seed 3   29/30, 20/20        29/30, 20/20        ``emu_sru.sv:234`` (reason B)
emu_top        seed 4   25/30, 17/20 fail   26/30, 18/20        ``emu_sru.sv:158`` and ``:178`` (B),
                                                                ``emu_xbar_read_reg.sv:12`` twice (C),
                                                                ``emu_sync.sv:11`` in the CSR (D),
                                                                ``emu_xbar.sv:189`` (E)
emu_top_eco    default  30/30, 20/20        30/30, 20/20        none
emu_top_eco    seed 2   29/30, 17/20        29/30, 17/20        ``emu_sru.sv:156`` (B),
                                                                ``emu_xbar_read_reg.sv:12`` and ``:22`` (C)
emu_top_eco    seed 3   29/30, 20/20        29/30, 20/20        ``emu_sru.sv:234`` (B)
emu_top_eco    seed 4   25/30, 18/20 fail   26/30, 18/20        as emu_top, seed 4
=============  =======  ==================  ==================  ==================================================

At seed 4 the skid-buffer case catches ``emu_issue.sv:251`` (1.1: 252),
``skid_prior_match[1]`` inverted on the hold arm, and the new reset pulses
catch ``emu_cluster.sv:143`` (``read_wait`` of cluster 1 never reset) in
the 1.0 bench, which the 1.1 bench already caught.

Reasons for the survivors that stay:

A. With the gate's clock inverted, a row of the file is written at the
   falling edge with the enable and data it would take at the next rising
   edge. In that cycle every operand that names the row is taken from the
   bypass, so the file word is never read, and the only difference is the
   row's content after a core reset, which the specification leaves
   undefined. Argued on the RTL. Sign-off's own proof leaves clock gates
   aside and could not decide it.
B. An input read and a compare of 0x7FF never reach the SRU in one cycle
   (above), so the queue is never squeezed by two and the input heads are
   used only in slots 0 and 1. ``make sru-proof`` proves the first part by
   k-induction on the issue unit and crossbar RTL (``tb/CHECKS.rst``, SRU
   proof), and ``make sru-proof-fault`` shows it failing with hold rule 1
   cut short. That the heads beyond slot 1 then go unused is argued on the
   RTL of the SRU.
C. A read data register is seen on ``gr_data`` only in the cycle after it
   loads, selected by a reset return tag, so loading it every cycle or
   keeping its pending bit through a reset changes no output. ``make
   xbar-read-proof`` proves it by miters of two crossbars, original and
   mutant, for each of the three mutants in each of the five read data
   registers, and ``make xbar-read-proof-fault`` shows the miter failing
   on a register that loads only while nothing is pending.
D. The CSR reads the synchronized request only once ``core_up`` is set, two
   cycles after a core reset. ``make csr-sync-proof`` proves it by a miter
   of two CSRs at 1.0 and at 1.1, with both clocks and resets free, and
   ``make csr-sync-proof-fault`` shows it failing with the request held at
   1 (``tb/CHECKS.rst``, Mutant equivalence proofs).
E. With no station selecting the SRU its write address is 0, and 0x7F8
   ignores writes, so ``sru_wr_en`` stuck at 1 changes nothing. Argued on
   the RTL only.

Coverage, gate simulation and power
-----------------------------------

==================================  =======================  =======================
Item                                Before                   After
==================================  =======================  =======================
Cluster lines / branches            100% / 100% (top bench)  100% / 100% (own bench)
1.0 top lines / branches            99.25% / 99.62%          100% / 100%, one
                                                             branch excluded
1.1 top lines / branches            99.27% / 99.63%          100% / 100%, one
                                                             branch excluded
Gate simulation (runs x netlists)   cluster bench never run  cluster 20 of 20, tops
                                    at gate level            24 of 24
Cluster power                       34.13 mW                 37.15 mW
1.0 top power / 1.1 top power       297.6 / 297.5 mW         309.6 / 309.6 mW
==================================  =======================  =======================

The cluster's power now comes from its own workload, with a read and a
write every cycle and random data in every fill, instead of cluster 0's
share of the top's workload. The top counts each cluster copy with it, so
the top rose by 12 mW. The cluster's IR drop moved from 0.812 to 0.815 mV
on VGND and the top's from 0.409 to 0.445 mV.

Sign-off
--------

::

  SIGNOFF PASS emu_cluster: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS emu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS emu_top_eco: 31 passed; not applicable: rebuilt, faults, record

These were the ``--record`` runs (8.5, 20.0 and 19.7 minutes), which wrote
the figures that moved into ``runs/signoff.csv``. The ``--release`` runs on
the final benches (run R32, commit 8611dd6, 10 threads) then passed at the
release bars, with the record check against the renewed figures:

::

  SIGNOFF PASS emu_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS emu_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS emu_top_eco: 32 passed; not applicable: rebuilt, faults

In each, the bench, gate simulation (20, 24 and 24 items), coverage (100%
of lines and branches by the main bench alone), the default mutant draw
(30 of 30 and 20 of 20) and the record passed, in 7.2, 17.0 and 18.5
minutes. The cluster's release mutants and coverage count the cluster's
own bench, as the bars require. ``make sru-proof`` came after these runs
(commit 66563b6), and the miter proofs of reasons C and D later still.
Neither changes a bench or configuration that the runs read.

Not run here: ``make signoff`` as a whole, the project's own checks (their
inputs are unchanged), and the seeds 2 to 4 at the release bars, which
``--release`` does not take with ``--only``. Their figures are the draws'
own runs, judged by the main bench alone, as the table gives.
