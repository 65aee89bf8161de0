R13: whole sign-off of the cluster, recorded
============================================

``signoff run signoff/emu_cluster.toml --record`` on the routed cluster of
the flow at commit 423ea08 (the clock tree's downsizing bound lowered from
0.17 to 0.14 ns), copied aside and read with ``-D build=``; RTL and benches
unchanged since commit 8d21dde. 18 minutes at ``-j 8``. A first whole run
on the same layout failed only because the pending rows for the clock slew
and the record had nothing left under them; the rows were removed and the
run repeated with ``--record``, which wrote ``runs/signoff.csv``.

::

  PASS  lock, design, size, structure, grid, crossings, antenna, equiv,
        placement, coverage, rtl, routing, electrical, parasitics, corners,
        slack, bench, clocks, exceptions, constrained, sdc, lvs, power,
        gatesim, ir, mutants, drc
  N/A   frozen, macros, rebuilt, levels, goals, faults, record (figures
        written, not compared)
  clocks   slew/func/tt_025C_1v80: 131.05 ps (at most 150),
           u_netfile.g_lane[10].g_bit[31].bit_q$_DFF_P_/CLK; 0 of 3266 over
           port_skew/func/ss_100C_1v60: 0.112 ns (at most 0.3)
  coverage lines 100.0%, branches 100.0% by the design's own bench
  mutants  all 93.3%, control 100.0% by the design's own bench
  figures: setup_slack_ns=0.32181 hold_slack_ns=0.069749 power_mw=34.133
           cell_area_um2=263787 core_area_um2=425533 synth_cells=22786
           wire_length_um=1.748e+06
  SIGNOFF PASS emu_cluster: 27 passed

Against R11 (bound 0.17 ns): the worst leaf edge at the typical corner fell
from 156.37 to 131.05 ps, setup rose from +0.199 to +0.322 ns, hold went
from +0.066 to +0.070 ns and power from 34.25 to 34.13 mW. The clock tree
step's estimate puts the flops at 2.114 to 2.319 ns at ss_100C_1v60 (R11:
up to 1.97 ns), because fewer cells were made smaller; the view's clock
tree paths give 1.59 to 1.84 ns at the pin's sharpest edge.
