Runs
====

One row per run that decided something. Setup figures are at ss_100C_1v60
with 5% OCV and 0.3 ns uncertainty, hold at ff_n40C_1v95, from the flow's own
timing unless the row says sign-off. Utilization is placed cells and taps over
the core (macros included at the top). The compact rows are trials of the
derivative ``emu_top_compact`` at global route, timed with the cluster's
budget views and ideal clocks before any repair on the global routes.
Commits name the tree that made the run; a run made on uncommitted files
names the commit that first held them.

===  ===========  =======  ===========  ======  ======  ======  ========  ===  ========  =====  ===============================
Run  Level        Commit   Stage        WNS     TNS     Hold    Overflow  DRC  Area um2  Util.  Record
===  ===========  =======  ===========  ======  ======  ======  ========  ===  ========  =====  ===============================
R01  emu_cluster  c332f3d  synthesis    n/a     n/a     n/a     n/a       n/a  174,150   n/a    ``r01-cluster-depth.rst``
R02  emu_cluster  970195e  global rte.  +0.550  0.000   n/a     98% die   n/a  208,360   71.5%  ``r02-cluster-utilization.rst``
R03  emu_cluster  da1c800  final        +0.094  0.000   +0.065  none      0    255,294   62.0%  ``r03-cluster-route.rst``
R04  emu_top      5cc4462  global rte.  n/a     n/a     n/a     569 tr.   n/a  n/a       n/a    ``r04-top-hub.rst``
R05  emu_top      da1c800  place        +0.062  0.000   n/a     n/a       n/a  225,211   64.5%  ``r05-top-reset.rst``
R06  both         1f360b2  function     n/a     n/a     n/a     n/a       n/a  n/a       n/a    ``r06-function.rst``
R07  emu_cluster  da1c800  sign-off     +0.206  0.000   +0.045  none      0    255,294   62.0%  ``r07-cluster-signoff.rst``
R08  emu_cluster  16ca728  final        +0.167  0.000   +0.078  none      0    265,352   64.3%  ``r08-cluster-clock.rst``
R09  emu_top      16ca728  final        +0.421  0.000   +0.076  none      0    242,525   64.7%  ``r09-top-route.rst``
R10  emu_top      3b44fb2  sign-off     -0.241  -0.241  n/a     none      n/a  n/a       n/a    ``r10-top-signoff.rst``
R11  emu_cluster  8d21dde  sign-off     +0.199  0.000   +0.066  none      0    262,975   63.8%  ``r11-cluster-signoff.rst``
R12  emu_top      8d21dde  sign-off     -0.340  -0.417  n/a     none      n/a  n/a       n/a    ``r12-top-signoff.rst``
R13  emu_cluster  423ea08  sign-off     +0.322  0.000   +0.070  none      0    263,787   64.0%  ``r13-cluster-signoff.rst``
R14  emu_cluster  0d4b43d  sign-off     +0.322  0.000   +0.070  none      0    263,787   64.0%  ``r14-cluster-signoff.rst``
R15  emu_top      0d4b43d  own checks   +0.340  0.000   +0.094  none      0    n/a       n/a    ``r15-top-checks.rst``
R16  emu_top      0d4b43d  sign-off     +0.396  0.000   +0.040  none      0    255,780   n/a    ``r16-top-signoff.rst``
R17  emu_cluster  59f5807  global rte.  +0.050  n/a     +0.051  99% die   n/a  262,450   64.1%  ``r17-cluster-budget.rst``
R18  both         0d4b43d  release      +0.396  0.000   +0.040  none      0    n/a       n/a    ``r18-release.rst``
R19  both         2efe4f4  clean build  +0.396  0.000   +0.040  none      0    n/a       n/a    ``r19-make-signoff.rst``
R20  both         0d4b43d  analysis     n/a     n/a     n/a     n/a       n/a  n/a       n/a    ``r20-gr-data-boundary.rst``
R21  emu_top      1a65e26  final        +0.116  0.000   +0.067  none      0    258,316   65.0%  ``r21-top-budget.rst``
R22  both         1a65e26  sign-off     +0.374  0.000   +0.058  none      0    258,316   n/a    ``r22-signoff.rst``
R23  emu_top      1a65e26  own checks   +0.297  0.000   +0.103  none      0    n/a       n/a    ``r23-top-checks.rst``
R24  both         a0090e5  release      +0.374  0.000   +0.058  none      0    258,316   n/a    ``r24-release.rst``
R25  emu_top      84f09ff  ECO (1.1)    +0.359  0.000   +0.061  none      0    261,135   n/a    ``r25-eco.rst``
R26  both         9c4f167  release      +0.359  0.000   +0.061  none      0    261,135   n/a    ``r26-release11.rst``
R27  compact      6a23a86  global rte.  -1.777  -61.99  +0.134  none      n/a  238,207   71.1%  ``r27-compact-a.rst``
R28  compact      6a23a86  global rte.  -1.538  -51.01  +0.176  none      n/a  236,937   71.1%  ``r28-compact-b.rst``
R29  compact      6a23a86  global rte.  -1.208  -55.50  +0.154  none      n/a  237,864   72.2%  ``r29-compact-c.rst``
R30  compact      6a23a86  global rte.  -1.685  -79.24  +0.117  none      n/a  236,466   72.5%  ``r30-compact-d.rst``
R31  both         4320dad  sign-off     +0.322  0.000   +0.070  none      0    263,787   n/a    ``r31-function.rst``
R32  both         8611dd6  release      +0.359  0.000   +0.061  none      0    261,135   n/a    ``r31-function.rst``
R33  emu_cluster  419cea6  function     n/a     n/a     n/a     n/a       n/a  n/a       n/a    ``r33-four-state-benches.rst``
R34  compact      4d350a9  final        +0.544  0.000   +0.104  none      0    253,685   72.5%  ``r34-compact-build.rst``
R35  compact      367b581  sign-off     +0.481  0.000   +0.087  none      0    253,685   n/a    ``r35-compact-signoff.rst``
R36  compact      58ac9ab  sign-off     +0.482  0.000   +0.094  none      0    251,925   n/a    ``r36-compact-closure.rst``
R37  both         d0aa1ea  proofs       n/a     n/a     n/a     n/a       n/a  n/a       n/a    ``r37-survivor-proofs.rst``
R38  all          c3c3ad9  release      +0.482  0.000   +0.094  none      0    251,925   n/a    ``r38-release20-candidate.rst``
R39  compact      565ca3e  sign-off     +0.308  0.000   +0.092  none      0    253,892   n/a    ``r39-compact-turns.rst``
R40  all          d2905f9  release      +0.308  0.000   +0.092  none      0    253,892   n/a    ``r40-release20.rst``
R41  spare        eb46f4f  partial      +0.201  0.000   +0.031  none      0    n/a       n/a    ``r41-spare-build.rst``
R42  compact      52dd71b  sign-off     +0.295  0.000   +0.092  none      0    253,891   n/a    ``r42-csr-fix.rst``
R43  all          839bd0b  release      +0.295  0.000   +0.092  none      0    253,891   n/a    ``r43-release201.rst``
===  ===========  =======  ===========  ======  ======  ======  ========  ===  ========  =====  ===============================

