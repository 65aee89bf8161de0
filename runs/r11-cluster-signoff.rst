R11: whole sign-off of the cluster with port buffers
====================================================

``signoff run signoff/emu_cluster.toml`` on the routed cluster of the flow at
commit 8d21dde (copied aside and read with ``-D build=``), RTL and benches of
commit 8d21dde. 21 minutes at ``-j 5``.

::

  PASS  lock, design, size, structure, placement, grid, equiv, crossings,
        routing, antenna, rtl, lvs, exceptions, constrained, sdc, slack,
        corners, parasitics, electrical, power, ir, coverage, bench,
        gatesim, drc, mutants
  FAIL  clocks       8 of 10 items passed
          fail slew/func/tt_025C_1v80: 156.37 ps (at most 150),
          u_netfile.g_lane[10].g_bit[31].bit_q$_DFF_P_/CLK; 4 of 3266 pins over
  ERROR record       runs/signoff.csv has no row for emu_cluster
  figures: setup_slack_ns=0.19894 hold_slack_ns=0.065511 power_mw=34.251
           cell_area_um2=2.6297e+05 synth_cells=22786
  SIGNOFF FAIL emu_cluster (not signed off): 26 passed; failed: clocks, record

Against R07:

==============  ==============================  ==============================
Check           R07 (layout of da1c800)         R11 (layout of 8d21dde)
==============  ==============================  ==============================
electrical      23 gr_data inputs unbuffered    pass
clocks          163.01 ps at 3 pins (tt)        156.37 ps at 4 pins (tt)
bench           reset_short failed              pass (twelve runs, eight more)
setup / hold    +0.206 / +0.045 ns              +0.199 / +0.066 ns
power           28.7 mW                         34.3 mW
==============  ==============================  ==============================

The port buffers cleared electrical. The clock tree of gate copies (R08)
cut the insertion from 2.92 to 1.97 ns but still lets four leaf pins reach
156 ps at the typical corner, because its downsizing step stops at 0.17 ns of
estimated slew. The cap must come down to about 0.14 ns; that layout was not
made in this pass. The record check needs one whole run with ``--record``,
which we leave to the first run in which every other check passes. Power rose
with the copied clock gates and the larger clock buffers.
