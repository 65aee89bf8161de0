R42: the CSR handshake fix of release 2.0.1
===========================================

Two faults were found in the CSR handshake of releases 1.0 to 2.0 (review
rows H-1 and H-2). With clk at 9.6 ns and pclk at 20 ns, a core reset of
2.8 ns that falls 2.4 ns into the setup phase of a BUNDLES write lets the
APB side raise its request on a stale view of the core's ready flag. The
core, up again by then, performs the write at 62.7 ns, while the APB side
ends the access with PSLVERR, because the flag it sees has only then
fallen. In the second fault a reset of 0.3 ns just after the edge at which
the APB side sampled ack lets the core answer the old request again and
reload ack_rdata and ack_error 0.14 ns before the edge that takes them. The
two sides took two views of one reset, and nothing made them agree.

Fix
---

A first fix kept the core side of the handshake out of the core reset and
sent with each request an epoch that each core reset toggled. The
handshake proof (``make csr-handshake-proof``) found three counterexamples
in it: a core reset that came within one clk period of core_up's rise left
the epoch unchanged, because the clk side never saw core_up high; the
power-up clear of the epoch overrode a toggle while the APB side's ready
level was still crossing; and after an APB reset the dropped request's ack
could outlive the two-cycle settle when both synchronizers resolved late.

A second fix gave the APB side its own synchronizer of rst_n on pclk
(``u_core_rst_pclk``), which clears a flag at once on any core reset,
however short. The flag is set at each pclk edge at which no access is
under way, so it covers every access from the edge that begins its setup
phase. Without it the APB side sends no request and ends the access with
PSLVERR. The proof then found one more case: after a short reset the core
answered the old request a second time with an error (the 1.0 rule for a
request seen before it has armed again), the answer was still crossing
when the next access started, and that access took it and ended with
PSLVERR while the core went on to perform its write.

The fix that stands (``fix/rtl.patch``) keeps the flag and the settle of
four pclk cycles after an APB reset, and the core takes no request at all
before it has armed again, so it never answers an old request. The APB
side drops the request as soon as the access ends, and the answer has no
error flag any more.

Test
----

``fix/tb.patch`` makes the run ``+test=reset_short +seed=12`` sweep core
resets across APB writes and check the bound after rst_n rises
(``fix/README.rst``). On the 1.1 CSR it ends BENCH FAIL with 522
mismatches (156 each of BUNDLES, HOLDS and CONFLICTS, 54 of STATUS), and
the assertion ``answer_stable``, put into the 1.1 CSR, fails three times
(``make fix-bench-fault``)::

  BENCH FAIL t=122394700 edge=12749 BUNDLES write with rst_n low from 0.05 ns for 0.3 ns
    (pclk edge at 122093.7 ns, 5.7 ns after clk): BUNDLES reads a5a50000, expected 00000000
  ERROR: rtl/emu_csr.sv:240: [ProcAssertFail] concurrent assertion failed
         Time: 1012853700  Scope: emu_top_tb.dut.u_csr.answer_stable

On the fixed CSR the 12 runs of the bench pass in the four-state simulator
(``make fix-bench-four-state``).

Layout
------

A first pass laid the derivative out anew from the fixed sources. It closed
in the flow (setup +0.345, hold +0.093 ns), but the placement, started from
a slightly different netlist, came out different from 2.0's, and the bus
plan check failed on 20 buses: dispatch1 ran 1,054 um against 870 in the
plan, stim_avail 1,063 against 753, and three buses took met5. The fix is
therefore made by the ECO stage of release 1.1 on a copy of the routed
derivative (``make fix``), which replaces the CSR's cones and adds the new
synchronizer, and leaves every other cell of 2.0 in place.

The ECO stage needed these changes, all inert for release 1.1:

- A register whose flop changes kind is removed and added anew, and a
  removed scan flop's chain loads take the net up the chain.
- A new register whose clock and reset no register of the start shares
  (the new synchronizer and the flag) takes its reset, with the cells
  behind it, from the new netlist.
- In a first pass of the epoch fix, the reroute took net3076 of the start
  from 820 to 1,502 um, and sign-off's electrical check failed on
  ``load_slew13594/A`` (1.662 ns at ss against 1.5). Nets of the start over
  their limits after the route are now let go for repair.
- In the first pass of the second fix the select of the synchronizer's scan
  bypass joined the scan_mode branch of two clusters, and sign-off read
  1.602 ns on it against 1.5, which the flow had below the limit. The ECO
  now repairs with the derivative's margin of 10%
  (``flow/emu_top_compact/fix.tcl``).

The flat check then found the hand-off view 0.970 ns optimistic at rst_n:
the view timed the new synchronizer's release as a crossing from clk.
``constraints/emu_top_fix.sdc`` bounds that release by one pclk period, as
for presetn, and in view mode times it from pclk, and the view then agreed
with flat timing.

The figures of the layout that stands, from the flow, sign-off and the own
checks (``make fix-checks``), beside release 2.0's:

==================================  =================  =================  ===================
Figure                              2.0 (R39)          2.0.1, flow        2.0.1, sign-off
==================================  =================  =================  ===================
Setup at ss / hold at ff            +0.308 / +0.092    +0.156 / +0.088    +0.295 / +0.092 ns
Flat setup / hold, both levels      +0.285 / +0.099    n/a                +0.241 / +0.093 (own)
Shift mode, flat setup              +1.256             n/a                +1.152 ns (own)
gr_data share of the top            4.113 ns           n/a                4.120 ns (own)
Clock insertion / skew at ss        4.904 / 0.539      4.911 / 0.546      4.459 / 0.480 ns
Cell area                           253,892 um2        253,891 um2        253,891 um2
Power at the workload               304.6 mW (e)       n/a                304.7 mW (e)
Band cut, bank rows (tracks)        881, 511 / 314     n/a                881, 511 / 314 (own)
Routing DRC                         0                  0                  0
==================================  =================  =================  ===================

Sign-off
--------

``signoff run signoff/emu_top_compact.toml --record`` on the layout of
commit 52dd71b ended in SIGNOFF PASS with 30 checks, and renewed the
level's rows of ``runs/signoff.csv``. Its mutant draw caught 30 of 30 and
20 of 20 control mutants, and line and branch coverage are 100%. On the
epoch fix the draw had left ``u_csr.core_starting stuck at 1`` alive, which
led to the bound check of the reset_short run; on the final CSR the same
mutant is caught by ``test=reset_core``.

The eight own checks of 2.0.1 pass (``make fix-checks``), among them scan
shift through 17 chains (3,247 shifts), the floorplan and bus plan checks
and the four-state checks, and ``make fix-equivalence`` proves the ECO'd
netlist equal to the fixed RTL. The synthesized netlist of the fixed
sources has 13,010 cells against 12,647 for 1.1; the ECO takes only the
CSR's cones from it, and the layout keeps 2.0's other cells. Release 1.1's
GDS still rebuilds byte for byte (md5 72b569ac) with the extended ECO
stage, and 2.0's (a4b993cf) is unchanged.
