R14: whole sign-off of the cluster, dateless GDS
================================================

``signoff run signoff/emu_cluster.toml`` on the routed cluster of the flow
at commit 0d4b43d, copied aside and read with ``-D build=``; RTL and
benches unchanged since commit 8d21dde. About 19 minutes at ``-j 8``.

The cluster's DEF is the same file as in R13. The flow now writes the GDS
without dates (so that the top's levels check, which compares the GDS by
content, sees the file that this run judged), and the layout stages read a
cell LEF without the diode's gate area, which changed three antenna lines
of the cluster's abstract and nothing in its layout. The run was made
without ``--record``, and its figures are those of R13::

  PASS  lock, size, design, structure, placement, equiv, grid, antenna,
        crossings, parasitics, electrical, corners, slack, rtl, routing,
        coverage, clocks, constrained, exceptions, sdc, bench, lvs, power,
        gatesim, ir, mutants, drc, record (18 of 18 figures within 2%)
  N/A   rebuilt, frozen, macros, levels, goals, faults
  figures: setup_slack_ns=0.32181 hold_slack_ns=0.069749 power_mw=34.133
           cell_area_um2=2.6379e+05 synth_cells=22786
  SIGNOFF PASS emu_cluster: 28 passed

This run's report is the one that the top's levels check reads.
