R16: whole sign-off of the top, recorded
========================================

``signoff run signoff/emu_top.toml --record`` on the routed top and cluster
of the flow at commit 0d4b43d (copied aside and read with ``-D build=``),
after the cluster's whole run R14 had written its report; RTL and benches
unchanged since commit 8d21dde. 22 minutes at ``-j 12``; the DRC check ran for
1312 s of it, beside the other checks. The run wrote the
top's rows of ``runs/signoff.csv``.

::

  PASS  lock, size, design, structure, crossings, equiv, placement, grid,
        bench, antenna, parasitics, electrical, corners, slack, gatesim,
        rtl, macros, power, coverage, clocks, constrained, exceptions, sdc,
        ir, routing, mutants, lvs, drc, levels, goals
  N/A   rebuilt, frozen, faults, record (17 figures written, not compared)
  equiv    compared only with scan_en = 0, emu_cluster/scan_in* = 0
  power    each emu_cluster counts with the 34.13 mW of its own run (R14)
  lvs, drc the clusters and SRAMs are black boxes (the cluster's own run
           R14 passed them)
  figures: setup_slack_ns=0.39603 hold_slack_ns=0.040308 power_mw=297.5
           synth_cells=12355 cell_area_um2=2.5578e+05
           die_area_um2=6.7475e+06 wire_length_um=3.6428e+06
           bench_gate_evals_per_cycle=512 timed_endpoints=22082
  SIGNOFF PASS emu_top: 30 passed

Against R12 (layout of commit 8d21dde): setup went from -0.340 to +0.396
ns and the antenna faults from 58 nets to none; the levels check passes on
the cluster's run R14. The changes that got there, all in the flow:

- the cluster's clock tree downsizing bound of 0.14 ns (R13), which also
  changed the cluster's views and with them the top's gr_data timing
  (setup +0.373 ns at the top on the next layout, ``--only`` run);
- a buffer beside each SRAM write data pin, and the layout stages' antenna
  model made as strict as sign-off's (``tools/README.rst``): sign-off's
  antenna check passed from the first layout with both;
- the read data registers beside their SRAMs, the pads in front of early
  cluster clock pins and a repair margin of 0.25 ns after the tree
  (commit 9efeb8e): between those layouts an ``--only slack`` run read
  +0.077 ns, with the last buffer of a gr_data leg at drive 2;
- the GDS written without dates (commit 0d4b43d), so that the levels check
  finds the cluster GDS that R14 judged.

Hold at +0.040 ns is the least margin of the run, at ff_n40C_1v95.
