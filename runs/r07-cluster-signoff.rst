R07: first whole sign-off of the cluster
========================================

``signoff run signoff/emu_cluster.toml`` on the routed cluster of run R03
(layout of commit da1c800, copied aside and read with ``-D build=``), with
the RTL and benches of the working tree at commit e32ca95's parent. It took
23 minutes at ``-j 6`` while other jobs shared the machine.

::

  PASS  structure    7 of 7 items passed
  PASS  equiv        5 of 5 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 23 ports meet logic with no buffer or pad between:
          gr_data[13], gr_data[17], gr_data[1], gr_data[20], gr_data[2] and 18 more
  PASS  slack        42 of 42 items passed
  PASS  rtl          5 of 5 items passed
  PASS  lvs          9 of 9 items passed
  FAIL  clocks       8 of 10 items passed
          fail slew/func/tt_025C_1v80: 163.01 ps (at most 150),
          u_netfile.g_lane[30].g_bit[28].bit_q$_DFF_P_/CLK; 3 of 3266 pins over
  FAIL  bench        14 of 15 items passed
          fail run/test=reset_short,seed=12: %Error: emu_cluster.sv:337: Assertion
          failed in emu_top_tb.dut.u_cluster2.g_read_check[2].read_launch
  PASS  power, ir, gatesim, mutants, drc
  ERROR record       runs/signoff.csv has no row for emu_cluster
  figures: setup_slack_ns=0.20612 hold_slack_ns=0.045381 power_mw=28.697
  SIGNOFF FAIL emu_cluster (not signed off): 23 passed; failed: bench,
  coverage, clocks, electrical, record

Diagnosis and what followed:

- bench and coverage: the new short-reset run of the top bench reset the
  core while late reads waited. The cluster behaved correctly, but its own
  latency assertions looked back across the reset. They now require rst_n
  high over their window and are off in scan mode (commit e274af9). All
  twelve runs then passed.
- electrical: the flow never buffered the input ports, and repair left 23
  of the gr_data inputs driving logic directly.
- clocks: three leaf pins at the typical corner see 163 ps of clock slew
  against 150 ps, at the far ends of the row clock gates' nets, which span
  the cluster because each row's 64 bits lie in 64 lanes.
- record: no figures recorded yet; the first clean run records them.

Setup (+0.206 ns) and hold (+0.045 ns) met at every corner in both modes.
Static IR drop passed at 1.5%, power was 28.7 mW on the workload.
