R12: whole sign-off of the routed top
=====================================

``signoff run signoff/emu_top.toml`` on the routed top and cluster of the
flow at commit 8d21dde (copied aside and read with ``-D build=``), 22 minutes
at ``-j 4``. The cluster's own run (R11) was still going, so every check that
reads the cluster's report stopped with an error; we ran those again
afterwards (second part below).

First part::

  PASS  lock, size, design, structure, grid, placement, crossings, routing,
        macros, bench, coverage, parasitics, corners, gatesim, clocks,
        constrained, exceptions, sdc, mutants, goals
  FAIL  equiv, rtl   16 of 1168 macro inputs differ: u_cluster3/scan_in[0] ...
  OPEN  antenna      58 nets break an antenna rule: net10100 on met5 at
          u_bank0.u_sram_lo.u_macro/din0[10] (ratio 30458.60, at most 3583.92)
  FAIL  electrical   two pending rows with nothing failing under them
  OPEN  slack        setup/func/ss_100C_1v60: -0.34025 ns,
          u_xbar.u_read_bank1.data[30] to u_cluster2/gr_data[30]; 2 of 10461
          endpoints miss, by 0.4169 ns in all
  ERROR drc, lvs, power, ir, levels: there is no file
          build/signoff/emu_cluster/report.json
  figures: synth_cells=12436 setup_slack_ns=-0.34025 hold_slack_ns=0.082435
           bench_gate_evals_per_cycle=512

Against R10 the reset-tree names, the port buffers and the GDS merge are
fixed: rtl, structure, crossings, gatesim, parasitics and electrical's
port, slew and capacitance items pass. The goal of 512 lane evaluations a
cycle passes on the workload run.

Diagnosis and what followed:

- equiv and rtl: the top's chain segments drive each cluster's scan_in pins
  after stitching, while the RTL and the synthesized netlist drive them from
  the scan_in ports. ``[[inserted]]`` now holds ``emu_cluster/scan_in*`` at 0
  beside scan_en; rtl then passed on the same layout.
- slack: the gr_data leg. The read data register (sedfxtp_4) drives its four
  return multiplexers over the hub with 1.96 ns of clock-to-output, and its
  clock arrives 0.7 ns after the cluster flops it feeds. Open, with the flat
  figures in ``doc/timing.rst``.
- antenna: the SRAM write data pins at the ends of long write legs. The
  flow's repair puts diodes on the nets but not next to these pins. Open.

Second part, on the same layout with the ``[[inserted]]`` change, after the
cluster's run R11 had written its report (``--only
equiv,power,ir,drc,lvs,electrical,levels``, 30 minutes at ``-j 8``), and
``--only rtl``::

  PASS  equiv        6 of 6 items passed
          note: compared only with scan_en = 0, emu_cluster/scan_in* = 0
  PASS  rtl          6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  power        4 of 4 items passed
          note: each emu_cluster counts with the 34.25 mW of its own run
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  OPEN  levels       emu_cluster: build/signoff/emu_cluster/report.json says FAIL
  figures: power_mw=297.53

So the top's open items on this layout are setup on the gr_data legs,
antenna ratios at the SRAM write data pins, the cluster's own verdict and
the record. The power run confirms that the top's IR analysis draws each of
the four clusters at its own run's 34.25 mW, on top of 6 mW for each SRAM.
